// Wall-heat unit

// Kept as a unit in synthesis, for the area count per unit
(* keep_hierarchy *)
module cte_wall_heat (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                run_start,
  input  logic                step_start,
  input  logic [15:0]         step_rpm,
  input  logic [23:0]         woschni_constant,
  input  logic [23:0]         gas_constant_log,

  input  logic                capture_pressure_valid,
  input  logic [2:0]          capture_pressure_cylinder,
  input  logic [31:0]         capture_pressure,
  input  logic                capture_temperature_valid,
  input  logic [2:0]          capture_temperature_cylinder,
  input  logic [23:0]         capture_temperature,

  output logic                request_valid,
  input  logic                request_ready,
  output logic                request_exp,
  output logic [31:0]         request_operand,
  output logic [4:0]          request_point,
  output logic                request_narrow,
  output logic [5:0]          request_tag,
  input  logic                result_next,
  input  logic [5:0]          result_next_tag,
  input  logic                result_valid,
  input  logic signed [23:0]  result_value,
  input  logic [5:0]          result_tag,

  output logic [7:0][17:0]    wall_coefficient,
  output logic [7:0][17:0]    gas_ratio,
  output logic                busy
);

  localparam logic [2:0] ROUND_SPEED_LOG = 3'd0;
  localparam logic [2:0] ROUND_PRESSURE_LOG = 3'd1;
  localparam logic [2:0] ROUND_TEMPERATURE_LOG = 3'd2;
  localparam logic [2:0] ROUND_COEFFICIENT_EXP = 3'd3;
  localparam logic [2:0] ROUND_RATIO_EXP = 3'd4;

  logic                gated_clk;
  logic                issuing;
  logic                round_pause;
  logic [2:0]          issue_round;
  logic [2:0]          issue_cylinder;
  logic                pressures_ready;
  logic                temperatures_ready;
  logic                post_valid;
  logic                final_write;
  logic                request_accepted;

  logic [7:0][23:0]    operand;
  logic signed [24:0]  speed_term;

  logic [2:0]          result_round;
  logic [2:0]          result_cylinder;
  logic signed [23:0]  held_pressure_log;

  logic [2:0]          post_round;
  logic [2:0]          post_cylinder;
  logic signed [23:0]  post_value;
  logic signed [23:0]  pressure_term;
  logic signed [23:0]  temperature_term;

  logic signed [23:0]  post_pressure_log;
  logic signed [25:0]  coefficient_exponent;
  logic signed [24:0]  speed_sum;
  logic signed [24:0]  ratio_exponent;
  logic signed [31:0]  speed_product;
  logic signed [31:0]  pressure_product;
  logic signed [31:0]  temperature_product;

  function automatic logic [23:0] saturate_signed(input logic signed [25:0] value);
    if (value > 26'sd8388607) begin
      return 24'h7FFFFF;
    end else if (value < -26'sd8388608) begin
      return 24'h800000;
    end else begin
      return value[23:0];
    end
  endfunction

  // Gate the unit outside its per-step window
  cte_clock_gate u_clock_gate (
    .clk(clk),
    .enable(busy | step_start | run_start),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Issue the rounds once their inputs are captured
  assign final_write = post_valid & (post_round == ROUND_RATIO_EXP) & (post_cylinder == 3'd7);

  // Leave one cycle without a request after each round, so that nine cycles separate a cylinder's
  // operations in successive rounds, the time from a request to the write of its result
  always_comb begin
    request_valid = 1'b0;
    if (issuing && !round_pause) begin
      case (issue_round)
        ROUND_SPEED_LOG: request_valid = 1'b1;
        ROUND_PRESSURE_LOG: request_valid = pressures_ready;
        default: request_valid = temperatures_ready;
      endcase
    end
  end

  assign request_accepted = request_valid & request_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      round_pause <= 1'b0;
      issue_round <= ROUND_SPEED_LOG;
      issue_cylinder <= 3'd0;
      pressures_ready <= 1'b0;
      temperatures_ready <= 1'b0;
      post_valid <= 1'b0;
    end else begin
      post_valid <= result_valid;
      round_pause <= request_accepted && issue_cylinder == 3'd7;
      if (step_start) begin
        busy <= 1'b1;
        issuing <= 1'b1;
        issue_round <= ROUND_SPEED_LOG;
        issue_cylinder <= 3'd0;
        pressures_ready <= 1'b0;
        temperatures_ready <= 1'b0;
      end else if (run_start) begin
        busy <= 1'b0;
        issuing <= 1'b0;
      end else begin
        if (capture_pressure_valid && capture_pressure_cylinder == 3'd7) begin
          pressures_ready <= 1'b1;
        end
        if (capture_temperature_valid && capture_temperature_cylinder == 3'd7) begin
          temperatures_ready <= 1'b1;
        end
        if (request_accepted) begin
          issue_cylinder <= issue_cylinder + 3'd1;
          if (issue_round == ROUND_SPEED_LOG || issue_cylinder == 3'd7) begin
            issue_round <= issue_round + 3'd1;
            issue_cylinder <= 3'd0;
          end
          if (issue_round == ROUND_RATIO_EXP && issue_cylinder == 3'd7) begin
            issuing <= 1'b0;
          end
        end
        if (final_write) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Select the operand of the round
  assign request_tag = {issue_round, issue_cylinder};

  always_comb begin
    request_exp = 1'b0;
    request_operand = {8'd0, operand[issue_cylinder]};
    request_point = 5'd11;
    request_narrow = 1'b1;
    case (issue_round)
      ROUND_SPEED_LOG: begin
        request_operand = {16'd0, step_rpm};
        request_point = 5'd0;
      end
      ROUND_PRESSURE_LOG: begin
        request_operand = {wall_coefficient[issue_cylinder][15:0], gas_ratio[issue_cylinder][15:0]};
        request_point = 5'd22;
      end
      ROUND_COEFFICIENT_EXP: begin
        request_exp = 1'b1;
        request_point = 5'd28;
      end
      ROUND_RATIO_EXP: begin
        request_exp = 1'b1;
        request_point = 5'd18;
      end
      default: begin
      end
    endcase
  end

  // Select the pressure log of the coming result
  always_ff @(posedge gated_clk) begin
    if (result_next) begin
      held_pressure_log <= $signed({wall_coefficient[result_next_tag[2:0]][5:0], gas_ratio[result_next_tag[2:0]]});
    end
  end

  // Weight the pressure and temperature logs
  assign result_round = result_tag[5:3];
  assign result_cylinder = result_tag[2:0];
  assign pressure_product = (32'(held_pressure_log) <<< 7) + (32'(held_pressure_log) <<< 6) + (32'(held_pressure_log) <<< 3) + (32'(held_pressure_log) <<< 2) + 32'(held_pressure_log);
  assign temperature_product = -((32'(result_value) <<< 7) + (32'(result_value) <<< 3));

  always_ff @(posedge gated_clk) begin
    post_round <= result_round;
    post_cylinder <= result_cylinder;
    post_value <= result_value;
    pressure_term <= 24'(pressure_product >>> 8);
    temperature_term <= 24'(temperature_product >>> 8);
  end

  // Form the exponents of both exps
  assign post_pressure_log = $signed({wall_coefficient[post_cylinder][5:0], gas_ratio[post_cylinder]});
  assign speed_product = -((32'(post_value) <<< 5) + (32'(post_value) <<< 4) + (32'(post_value) <<< 1) + 32'(post_value));
  // Keep the Woschni constant with the speed term, so that the exponent sum has three operands
  assign speed_sum = 25'($signed(woschni_constant)) + 25'(speed_product >>> 8);
  assign coefficient_exponent = 26'(speed_term) + 26'(pressure_term) + 26'(temperature_term);
  assign ratio_exponent = 25'($signed(gas_constant_log)) - 25'(post_pressure_log);

  // Hold the captured pressure, then its log, in the output registers, which the integrator has already taken
  always_ff @(posedge gated_clk) begin
    if (run_start) begin
      wall_coefficient <= '0;
      gas_ratio <= '0;
    end else begin
      if (capture_pressure_valid) begin
        wall_coefficient[capture_pressure_cylinder] <= {2'b00, capture_pressure[31:16]};
        gas_ratio[capture_pressure_cylinder] <= {2'b00, capture_pressure[15:0]};
      end
      if (capture_temperature_valid) begin
        operand[capture_temperature_cylinder] <= capture_temperature;
      end
      if (post_valid) begin
        case (post_round)
          ROUND_SPEED_LOG: begin
            speed_term <= speed_sum;
          end
          ROUND_PRESSURE_LOG: begin
            wall_coefficient[post_cylinder] <= {12'd0, post_value[23:18]};
            gas_ratio[post_cylinder] <= post_value[17:0];
          end
          ROUND_TEMPERATURE_LOG: begin
            operand[post_cylinder] <= saturate_signed(coefficient_exponent);
          end
          ROUND_COEFFICIENT_EXP: begin
            wall_coefficient[post_cylinder] <= post_value[17:0];
            operand[post_cylinder] <= saturate_signed(26'(ratio_exponent));
          end
          ROUND_RATIO_EXP: begin
            gas_ratio[post_cylinder] <= post_value[17:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
