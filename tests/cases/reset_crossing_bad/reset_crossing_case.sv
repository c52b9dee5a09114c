// Reset crossing case: port B is served in the cycles that port A's grant leaves, as in the mixer.
// With SYNC_CLEAR at 0 port A's reset clears the grant asynchronously, so port B's count can load
// part-way through a cycle. With SYNC_CLEAR at 1 the register bit clears the grant on the clock.

module reset_crossing_case #(
  parameter bit SYNC_CLEAR = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       control_write,
  input  logic [1:0] control_data,
  input  logic       ready_a,
  input  logic       ready_b,
  output logic [7:0] total_b
);

  // Port reset bits
  logic rst_n_core;
  logic reset_a;
  logic reset_b;

  ptx_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_core)
  );

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      reset_a <= 1'b0;
      reset_b <= 1'b0;
    end else if (control_write) begin
      reset_a <= control_data[0];
      reset_b <= control_data[1];
    end
  end

  logic rst_n_a;
  logic rst_n_b;

  ptx_reset_sync u_rst_a (
    .clk       (clk),
    .rst_n     (rst_n && (test_mode || !reset_a)),
    .test_mode (test_mode),
    .rst_n_out (rst_n_a)
  );

  ptx_reset_sync u_rst_b (
    .clk       (clk),
    .rst_n     (rst_n && (test_mode || !reset_b)),
    .test_mode (test_mode),
    .rst_n_out (rst_n_b)
  );

  // Port A grant
  logic grant_a;

  if (SYNC_CLEAR) begin : g_sync_clear
    always_ff @(posedge clk or negedge rst_n_core) begin
      if (!rst_n_core) begin
        grant_a <= 1'b0;
      end else begin
        grant_a <= !reset_a && ready_a && !grant_a;
      end
    end
  end else begin : g_port_reset
    always_ff @(posedge clk or negedge rst_n_a) begin
      if (!rst_n_a) begin
        grant_a <= 1'b0;
      end else begin
        grant_a <= ready_a && !grant_a;
      end
    end
  end

  // Port B count
  logic       issue_b;
  logic [7:0] count_b;

  assign issue_b = ready_b && !grant_a;

  always_ff @(posedge clk or negedge rst_n_b) begin
    if (!rst_n_b) begin
      count_b <= '0;
    end else if (issue_b) begin
      count_b <= count_b + 8'd1;
    end
  end

  // The total holds while port B is in reset, so the count reaches it only through a timed select
  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      total_b <= '0;
    end else if (!reset_b) begin
      total_b <= total_b + count_b;
    end
  end

endmodule
