// Round, shift and saturate

module mmse_round (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [39:0] x,
  input  logic [7:0]  shift,
  input  logic [1:0]  width_sel,
  output logic        out_valid,
  output logic [31:0] y
);

  // Clamp the shift to -31..40, which changes no result. A left shift of 31 or more
  // takes every nonzero x to a limit at all widths, and a right shift of 40 or more
  // rounds every x to zero.
  logic signed [7:0] shift_signed;
  logic signed [7:0] shift_clamped;
  logic        [6:0] amount;

  assign shift_signed = shift;
  assign shift_clamped = (shift_signed < -8'sd31) ? -8'sd31 : ((shift_signed > 8'sd40) ? 8'sd40 : shift_signed);
  assign amount = 7'(shift_clamped + 8'sd31);

  // Place x 31 bits up, so one right shift covers both directions
  logic signed [70:0] scaled;
  logic signed [70:0] quotient;
  logic        [70:0] below_mask;
  logic        [70:0] half_mask;
  logic        [70:0] sticky_mask;
  logic               round_bit;
  logic               sticky_bit;

  assign scaled = {x, 31'd0};
  assign quotient = scaled >>> amount;
  assign below_mask = ~({71{1'b1}} << amount);
  assign sticky_mask = below_mask >> 1;
  assign half_mask = below_mask ^ sticky_mask;
  assign round_bit = |(scaled & half_mask);
  assign sticky_bit = |(scaled & sticky_mask);

  // Register the shifted value
  logic               valid_1;
  logic signed [70:0] quotient_1;
  logic               round_1;
  logic               sticky_1;
  logic        [1:0]  width_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    quotient_1 <= quotient;
    round_1 <= round_bit;
    sticky_1 <= sticky_bit;
    width_1 <= width_sel;
  end

  // Round to nearest, ties to even
  logic               increment;
  logic signed [71:0] rounded;

  assign increment = round_1 & (sticky_1 | quotient_1[0]);
  assign rounded = 72'(quotient_1) + 72'(increment);

  // Saturate to the selected width
  logic high_ones_12;
  logic high_zeros_12;
  logic high_ones_16;
  logic high_zeros_16;
  logic high_ones_32;
  logic high_zeros_32;
  logic signed [31:0] saturated;

  assign high_ones_12 = &rounded[71:11];
  assign high_zeros_12 = ~|rounded[71:11];
  assign high_ones_16 = &rounded[71:15];
  assign high_zeros_16 = ~|rounded[71:15];
  assign high_ones_32 = &rounded[71:31];
  assign high_zeros_32 = ~|rounded[71:31];

  always_comb begin
    case (width_1)
      2'd0: begin
        if (high_ones_12 || high_zeros_12) begin
          saturated = {{20{rounded[11]}}, rounded[11:0]};
        end else if (rounded[71]) begin
          saturated = -32'sd2048;
        end else begin
          saturated = 32'sd2047;
        end
      end
      2'd1: begin
        if (high_ones_16 || high_zeros_16) begin
          saturated = {{16{rounded[15]}}, rounded[15:0]};
        end else if (rounded[71]) begin
          saturated = -32'sd32768;
        end else begin
          saturated = 32'sd32767;
        end
      end
      default: begin
        if (high_ones_32 || high_zeros_32) begin
          saturated = rounded[31:0];
        end else if (rounded[71]) begin
          saturated = 32'sh8000_0000;
        end else begin
          saturated = 32'sh7fff_ffff;
        end
      end
    endcase
  end

  // Register the result
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    y <= saturated;
  end

endmodule
