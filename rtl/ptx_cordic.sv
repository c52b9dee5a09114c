// Sequential CORDIC, one iteration every two cycles, for the normalizer's phase step
module ptx_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               rotate,
  input  logic signed [35:0] x_in,
  input  logic signed [35:0] y_in,
  input  logic        [15:0] z_in,
  output logic               done,
  output logic signed [35:0] x_out,
  output logic        [15:0] z_out
);

  logic               busy_q;
  logic               rotate_q;
  logic        [3:0]  step_q;
  logic signed [35:0] x_q;
  logic signed [35:0] y_q;
  logic        [15:0] z_q;

  function automatic logic [15:0] atan_entry(input logic [3:0] k);
    case (k)
      4'd0:    return 16'd8192;
      4'd1:    return 16'd4836;
      4'd2:    return 16'd2555;
      4'd3:    return 16'd1297;
      4'd4:    return 16'd651;
      4'd5:    return 16'd326;
      4'd6:    return 16'd163;
      4'd7:    return 16'd81;
      4'd8:    return 16'd41;
      4'd9:    return 16'd20;
      4'd10:   return 16'd10;
      4'd11:   return 16'd5;
      4'd12:   return 16'd3;
      4'd13:   return 16'd1;
      4'd14:   return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  // Half-turn prerotation
  logic signed [15:0] z_start;
  logic               flip;

  assign z_start = z_in;
  assign flip    = rotate ? (z_start > 16'sd16384 || z_start < -16'sd16384) : x_in[35];

  // One iteration over two cycles, shift then add
  logic               add_q;
  logic               counter_clockwise_q;
  logic signed [35:0] x_shifted_q;
  logic signed [35:0] y_shifted_q;
  logic        [15:0] atan_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q              <= 1'b0;
      rotate_q            <= 1'b0;
      step_q              <= '0;
      add_q               <= 1'b0;
      counter_clockwise_q <= 1'b0;
      x_shifted_q         <= '0;
      y_shifted_q         <= '0;
      atan_q              <= '0;
      x_q                 <= '0;
      y_q                 <= '0;
      z_q                 <= '0;
      done                <= 1'b0;
    end else begin
      done <= busy_q && add_q && step_q == 4'd15;
      if (start) begin
        busy_q   <= 1'b1;
        rotate_q <= rotate;
        step_q   <= '0;
        add_q    <= 1'b0;
        x_q      <= flip ? -x_in : x_in;
        y_q      <= flip ? -y_in : y_in;
        z_q      <= flip ? z_in + 16'h8000 : z_in;
      end else if (busy_q && !add_q) begin
        counter_clockwise_q <= rotate_q ? !z_q[15] : y_q[35];
        x_shifted_q         <= x_q >>> step_q;
        y_shifted_q         <= y_q >>> step_q;
        atan_q              <= atan_entry(step_q);
        add_q               <= 1'b1;
      end else if (busy_q) begin
        x_q    <= counter_clockwise_q ? x_q - y_shifted_q : x_q + y_shifted_q;
        y_q    <= counter_clockwise_q ? y_q + x_shifted_q : y_q - x_shifted_q;
        z_q    <= counter_clockwise_q ? z_q - atan_q : z_q + atan_q;
        step_q <= step_q + 4'd1;
        add_q  <= 1'b0;
        if (step_q == 4'd15) begin
          busy_q <= 1'b0;
        end
      end
    end
  end

  assign x_out = x_q;
  assign z_out = z_q;

endmodule
