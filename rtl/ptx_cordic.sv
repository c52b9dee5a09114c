// Sequential CORDIC, one iteration every three cycles, for the normalizer's phase step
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

  // One iteration over three cycles: shift, low half add, high half add. The subtraction is folded
  // into the shift cycle as an inverted addend with a carry in, and the carry between the halves is
  // registered, so each cycle holds at most an 18-bit add.
  typedef enum logic [1:0] {
    PHASE_SHIFT,
    PHASE_LOW,
    PHASE_HIGH
  } phase_t;

  phase_t             phase_q;
  logic               counter_clockwise_q;
  logic signed [35:0] x_addend_q;
  logic signed [35:0] y_addend_q;
  logic               x_carry_q;
  logic               y_carry_q;
  logic        [15:0] atan_q;

  logic               counter_clockwise;
  logic signed [35:0] x_shifted;
  logic signed [35:0] y_shifted;
  logic        [18:0] x_low_sum;
  logic        [18:0] y_low_sum;

  assign counter_clockwise = rotate_q ? !z_q[15] : y_q[35];
  assign x_shifted         = x_q >>> step_q;
  assign y_shifted         = y_q >>> step_q;
  assign x_low_sum         = 19'(x_q[17:0]) + 19'(x_addend_q[17:0]) + 19'(x_carry_q);
  assign y_low_sum         = 19'(y_q[17:0]) + 19'(y_addend_q[17:0]) + 19'(y_carry_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q              <= 1'b0;
      rotate_q            <= 1'b0;
      step_q              <= '0;
      phase_q             <= PHASE_SHIFT;
      counter_clockwise_q <= 1'b0;
      x_addend_q          <= '0;
      y_addend_q          <= '0;
      x_carry_q           <= 1'b0;
      y_carry_q           <= 1'b0;
      atan_q              <= '0;
      x_q                 <= '0;
      y_q                 <= '0;
      z_q                 <= '0;
      done                <= 1'b0;
    end else begin
      done <= busy_q && phase_q == PHASE_HIGH && step_q == 4'd15;
      if (start) begin
        busy_q   <= 1'b1;
        rotate_q <= rotate;
        step_q   <= '0;
        phase_q  <= PHASE_SHIFT;
        x_q      <= flip ? -x_in : x_in;
        y_q      <= flip ? -y_in : y_in;
        z_q      <= flip ? z_in + 16'h8000 : z_in;
      end else if (busy_q) begin
        case (phase_q)
          PHASE_SHIFT: begin
            counter_clockwise_q <= counter_clockwise;
            x_addend_q          <= counter_clockwise ? ~y_shifted : y_shifted;
            y_addend_q          <= counter_clockwise ? x_shifted : ~x_shifted;
            x_carry_q           <= counter_clockwise;
            y_carry_q           <= !counter_clockwise;
            atan_q              <= atan_entry(step_q);
            phase_q             <= PHASE_LOW;
          end
          PHASE_LOW: begin
            x_q[17:0] <= x_low_sum[17:0];
            y_q[17:0] <= y_low_sum[17:0];
            x_carry_q <= x_low_sum[18];
            y_carry_q <= y_low_sum[18];
            phase_q   <= PHASE_HIGH;
          end
          default: begin
            x_q[35:18] <= x_q[35:18] + x_addend_q[35:18] + 18'(x_carry_q);
            y_q[35:18] <= y_q[35:18] + y_addend_q[35:18] + 18'(y_carry_q);
            z_q        <= counter_clockwise_q ? z_q - atan_q : z_q + atan_q;
            step_q     <= step_q + 4'd1;
            phase_q    <= PHASE_SHIFT;
            if (step_q == 4'd15) begin
              busy_q <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  assign x_out = x_q;
  assign z_out = z_q;

endmodule
