// Log and exp engine

// Kept as a unit in synthesis, for the area count per unit
(* keep_hierarchy *)
module cte_log_exp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               table_active,

  input  logic               burn_valid,
  input  logic               burn_exp,
  input  logic [31:0]        burn_operand,
  input  logic [4:0]         burn_point,
  input  logic               burn_narrow,

  input  logic               wall_valid,
  output logic               wall_ready,
  input  logic               wall_exp,
  input  logic [31:0]        wall_operand,
  input  logic [4:0]         wall_point,
  input  logic               wall_narrow,
  input  logic [5:0]         wall_tag,

  output logic               table_enable,
  output logic               table_claim,
  output logic [7:0]         table_addr,
  input  logic [63:0]        table_rdata,
  output logic [63:0]        table_word,

  output logic               wall_result_next,
  output logic [5:0]         result_next_tag,
  output logic               burn_result_valid,
  output logic               wall_result_valid,
  output logic signed [23:0] result_value,
  output logic [5:0]         result_tag
);

  logic               gated_clk;
  logic               clock_enable;

  logic               request_valid;
  logic               request_exp;
  logic [31:0]        request_operand;
  logic [4:0]         request_point;
  logic               request_narrow;

  logic               accepted_exp;
  logic [31:0]        accepted_operand;
  logic [4:0]         accepted_point;
  logic               accepted_narrow;
  logic [5:0]         accepted_tag;

  logic [4:0]         leading_one;
  logic [31:0]        normalized;
  logic signed [7:0]  log_scale;
  logic signed [7:0]  exp_scale;
  logic [6:0]         request_index;
  logic [15:0]        request_fraction;

  logic [6:1]         burn_stage;
  logic [6:1]         wall_stage;
  logic [6:2]         stage_exp;
  logic [4:2][15:0]   stage_fraction;
  logic [6:2][7:0]    stage_scale;
  logic [6:2]         stage_narrow;
  logic [6:2]         stage_zero;
  logic [6:2][5:0]    stage_tag;

  logic [1:0][41:0]   interpolation;
  logic [1:0][41:0]   interpolation_rows;
  logic [41:0]        interpolated;
  logic [24:0]        mantissa;

  logic signed [7:0]  scale;
  logic signed [25:0] log_sum;
  logic signed [23:0] log_value;
  logic [7:0]         right_shift;
  logic [24:0]        shifted;
  logic [23:0]        exp_limit;
  logic [23:0]        exp_value;

  // Gate the engine while no request is in flight
  assign clock_enable = request_valid | (|burn_stage) | (|wall_stage) | table_active;

  cte_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Select the request, burn-rate first
  assign wall_ready = ~burn_valid;
  assign request_valid = burn_valid | wall_valid;
  assign request_exp = burn_valid ? burn_exp : wall_exp;
  assign request_operand = burn_valid ? burn_operand : wall_operand;
  assign request_point = burn_valid ? burn_point : wall_point;
  assign request_narrow = burn_valid ? burn_narrow : wall_narrow;

  // Register the request ahead of the table address, because the units' operand selection already fills a cycle
  always_ff @(posedge gated_clk) begin
    accepted_exp <= request_exp;
    accepted_operand <= request_operand;
    accepted_point <= request_point;
    accepted_narrow <= request_narrow;
    // Only the wall-heat unit reads the tag back, since the burn-rate unit follows its own requests
    accepted_tag <= wall_tag;
  end

  // Find the leading one of the log operand
  always_comb begin
    leading_one = 5'd0;
    for (int position = 1; position < 32; position++) begin
      if (accepted_operand[position]) begin
        leading_one = 5'(position);
      end
    end
  end

  // Normalize the log operand and split the exp operand
  assign normalized = accepted_operand << (5'd31 - leading_one);
  assign log_scale = $signed({3'b000, leading_one}) - $signed({3'b000, accepted_point});
  assign exp_scale = $signed({accepted_operand[23], accepted_operand[23:17]}) + $signed({3'b000, accepted_point}) - 8'sd23;
  assign request_index = accepted_exp ? accepted_operand[16:10] : normalized[30:24];
  assign request_fraction = accepted_exp ? {accepted_operand[9:0], 6'b000000} : normalized[23:8];

  // Read the segment row, exp rows in the upper half
  assign table_enable = burn_stage[1] | wall_stage[1];
  assign table_addr = {accepted_exp, request_index};

  // Copy the enable without reset to steer the address
  always_ff @(posedge clk) begin
    table_claim <= burn_valid | wall_valid;
  end

  // Announce each result one cycle ahead, so that its unit can select the operands that go with it
  assign wall_result_next = wall_stage[6];
  assign result_next_tag = stage_tag[6];

  // Track requests in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burn_stage <= '0;
      wall_stage <= '0;
      burn_result_valid <= 1'b0;
      wall_result_valid <= 1'b0;
    end else begin
      burn_stage <= {burn_stage[5:1], burn_valid};
      wall_stage <= {wall_stage[5:1], wall_valid & ~burn_valid};
      burn_result_valid <= burn_stage[6];
      wall_result_valid <= wall_stage[6];
    end
  end

  // Carry the request fields along the table read
  always_ff @(posedge gated_clk) begin
    stage_exp <= {stage_exp[5:2], accepted_exp};
    stage_fraction <= {stage_fraction[3:2], request_fraction};
    stage_scale <= {stage_scale[5:2], accepted_exp ? exp_scale : log_scale};
    stage_narrow <= {stage_narrow[5:2], accepted_narrow};
    stage_zero <= {stage_zero[5:2], ~|accepted_operand};
    stage_tag <= {stage_tag[5:2], accepted_tag};
  end

  // Capture the table word straight from the macro
  always_ff @(posedge gated_clk) begin
    table_word <= table_rdata;
  end

  // Interpolate in carry-save form, with the segment base as the addend
  cte_carry_save #(
    .MULTIPLICAND_BITS(19),
    .MULTIPLIER_BITS(17),
    .PRODUCT_BITS(42)
  ) u_interpolation (
    .wide_factor($signed({1'b0, table_word[39:22]})),
    .narrow_factor($signed({1'b0, stage_fraction[4]})),
    .addend({2'b00, table_word[63:40], 16'd0}),
    .sum(interpolation_rows[0]),
    .carry(interpolation_rows[1])
  );

  always_ff @(posedge gated_clk) begin
    interpolation <= interpolation_rows;
  end

  assign interpolated = interpolation[0] + interpolation[1];

  always_ff @(posedge gated_clk) begin
    mantissa <= interpolated[40:16];
  end

  // Scale the log mantissa by the exponent
  assign scale = $signed(stage_scale[6]);
  assign log_sum = (26'(scale) <<< 17) + $signed({8'd0, mantissa[24:7]});

  always_comb begin
    if (stage_zero[6]) begin
      log_value = -24'sd8388608;
    end else if (log_sum > 26'sd8388607) begin
      log_value = 24'sd8388607;
    end else if (log_sum < -26'sd8388608) begin
      log_value = -24'sd8388608;
    end else begin
      log_value = log_sum[23:0];
    end
  end

  // Shift the exp mantissa into the output format
  assign right_shift = 8'(-scale);
  assign shifted = (right_shift > 8'd24) ? 25'd0 : (mantissa >> right_shift);
  assign exp_limit = stage_narrow[6] ? 24'h03FFFF : 24'hFFFFFF;

  always_comb begin
    if (scale > 8'sd0) begin
      exp_value = exp_limit;
    end else if (shifted > {1'b0, exp_limit}) begin
      exp_value = exp_limit;
    end else begin
      exp_value = shifted[23:0];
    end
  end

  // Register the result
  always_ff @(posedge gated_clk) begin
    result_value <= stage_exp[6] ? $signed(exp_value) : log_value;
    result_tag <= stage_tag[6];
  end

endmodule
