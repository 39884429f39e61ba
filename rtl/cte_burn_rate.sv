// Burn-rate unit

// Kept as a unit in synthesis, for the area count per unit
(* keep_hierarchy *)
module cte_burn_rate (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                run_start,
  input  logic                step_start,
  input  logic [12:0]         step_angle,
  input  logic                bank_taken,

  input  logic [7:0][12:0]    firing_offset,
  input  logic [7:0][12:0]    valve_closing,
  input  logic [7:0][12:0]    valve_opening,
  input  logic [7:0][15:0]    wiebe_log_a,
  input  logic [7:0][11:0]    wiebe_m1,
  input  logic [7:0][17:0]    wiebe_rate,
  input  logic [7:0][15:0]    kernel,
  input  logic [7:0][15:0]    mass_scale,
  input  logic [7:0][17:0]    gas_mass,

  input  logic [7:0]          event_armed,
  input  logic [8*13-1:0]     event_soc,
  input  logic [8*12-1:0]     event_heat,
  output logic [7:0]          event_start,

  output logic                request_valid,
  output logic                request_exp,
  output logic [31:0]         request_operand,
  output logic [4:0]          request_point,
  output logic                request_narrow,
  output logic [5:0]          request_tag,
  input  logic                result_next,
  input  logic [5:0]          result_next_tag,
  input  logic                result_valid,
  input  logic signed [23:0]  result_value,
  input  logic                result_zero,
  input  logic [5:0]          result_tag,

  output logic [7:0][17:0]    burn_fraction,
  output logic [7:0][23:0]    burn_heat,
  output logic [7:0][17:0]    unburned_gas,
  output logic [7:0][17:0]    burned_gas,
  output logic [7:0][15:0]    burned_weight,
  output logic                busy
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_SETTLE = 3'd1;
  localparam logic [2:0] STATE_BOOK = 3'd2;
  localparam logic [2:0] STATE_WAIT = 3'd3;
  localparam logic [2:0] STATE_ISSUE = 3'd4;
  localparam logic [2:0] STATE_DRAIN = 3'd5;

  localparam logic [2:0] ROUND_MASS_LOG = 3'd0;
  localparam logic [2:0] ROUND_PROGRESS_LOG = 3'd1;
  localparam logic [2:0] ROUND_WIEBE_EXP = 3'd2;
  localparam logic [2:0] ROUND_BURNED_EXP = 3'd3;
  localparam logic [2:0] ROUND_GAIN_LOG = 3'd4;
  localparam logic [2:0] ROUND_RATE_EXP = 3'd5;

  localparam logic [23:0] FULL_SCALE = 24'h800000;
  localparam logic [23:0] PROGRESS_LIMIT = 24'hFFFFFF;

  logic                gated_clk;
  logic [2:0]          state;
  logic [2:0]          book_count;
  logic [5:0]          issue_index;
  logic                issue_pause;
  logic                bank_ready;
  logic [2:0]          book_valid;
  logic                post_valid;
  logic                final_write;

  logic [7:0]          burning;
  logic [7:0][23:0]    wiebe_progress;
  logic [7:0][23:0]    mass_fraction;
  logic [7:0][11:0]    charge_heat;
  logic [7:0][23:0]    operand;

  logic [2:0]          book_cylinder1;
  logic [12:0]         book_phase1;
  logic [12:0]         book_span1;
  logic [12:0]         book_closing1;
  logic [2:0]          book_cylinder2;
  logic                book_reset2;
  logic                book_ignite2;

  logic [12:0]         next_phase;
  logic [12:0]         book_distance;
  logic                book_active;
  logic [12:0]         cylinder_soc;
  logic                burning_kept;
  logic                ignite;
  logic [23:0]         progress_kept;
  logic [23:0]         fraction_kept;
  logic                burning_next;
  logic [23:0]         progress_start;
  logic [24:0]         progress_sum;
  logic [23:0]         progress_next;

  logic [2:0]          issue_round;
  logic [2:0]          issue_cylinder;

  logic [2:0]          next_round;
  logic [2:0]          next_cylinder;
  logic [23:0]         burned_share;
  logic [23:0]         unburned_share;
  logic signed [23:0]  chosen_multiplicand;
  logic [17:0]         chosen_multiplier;
  logic [42:0]         chosen_addend;

  logic [2:0]          result_round;
  logic [2:0]          result_cylinder;
  logic signed [23:0]  held_multiplicand;
  logic [17:0]         held_multiplier;
  logic [42:0]         held_addend;
  logic                held_burning;
  logic                held_started;
  logic [23:0]         held_fraction;
  logic signed [23:0]  multiplicand;
  logic [17:0]         multiplier;
  logic [24:0]         released;
  logic [23:0]         fraction_next;

  logic [2:0]          post_round;
  logic [2:0]          post_cylinder;
  logic signed [23:0]  post_value;
  logic                post_zero;
  logic [1:0][42:0]    post_product;
  logic [1:0][42:0]    product_rows;
  logic [23:0]         post_fraction;
  logic [23:0]         post_kept_fraction;
  logic [23:0]         post_mass_log;

  logic signed [42:0]  product;
  logic signed [25:0]  wiebe_negated;
  logic signed [24:0]  fraction_gain;
  logic signed [25:0]  gain_exponent;
  logic [23:0]         gain_operand;

  function automatic logic [12:0] wrap_angle(input logic signed [14:0] angle);
    logic signed [14:0] wrapped;
    if (angle >= 15'sd7200) begin
      wrapped = angle - 15'sd7200;
    end else if (angle >= 15'sd0) begin
      wrapped = angle;
    end else if (angle >= -15'sd7200) begin
      wrapped = angle + 15'sd7200;
    end else begin
      wrapped = angle + 15'sd14400;
    end
    return wrapped[12:0];
  endfunction

  function automatic logic [23:0] saturate_signed(input logic signed [42:0] value);
    if (value > 43'sd8388607) begin
      return 24'h7FFFFF;
    end else if (value < -43'sd8388608) begin
      return 24'h800000;
    end else begin
      return value[23:0];
    end
  endfunction

  function automatic logic [17:0] saturate_gas(input logic signed [42:0] value);
    if (value > 43'sd262143) begin
      return 18'h3FFFF;
    end else if (value < 43'sd0) begin
      return 18'h00000;
    end else begin
      return value[17:0];
    end
  endfunction

  // Gate the unit outside its per-step window
  cte_clock_gate u_clock_gate (
    .clk(clk),
    .enable(busy | step_start | run_start),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  assign busy = state != STATE_IDLE;

  // Sequence bookkeeping, then the rounds
  assign final_write = post_valid & (post_round == ROUND_RATE_EXP) & (post_cylinder == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      book_count <= 3'd0;
      issue_index <= 6'd0;
      issue_pause <= 1'b0;
      bank_ready <= 1'b0;
    end else if (step_start) begin
      state <= STATE_SETTLE;
      book_count <= 3'd0;
      issue_index <= 6'd0;
      issue_pause <= 1'b0;
      bank_ready <= 1'b0;
    end else if (run_start) begin
      state <= STATE_IDLE;
      bank_ready <= 1'b0;
    end else begin
      if (bank_taken) begin
        bank_ready <= 1'b1;
      end
      case (state)
        STATE_SETTLE: begin
          state <= STATE_BOOK;
        end
        STATE_BOOK: begin
          book_count <= book_count + 3'd1;
          if (book_count == 3'd7) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (bank_ready && book_valid == 3'b000) begin
            state <= STATE_ISSUE;
          end
        end
        STATE_ISSUE: begin
          issue_pause <= 1'b0;
          if (!issue_pause) begin
            issue_index <= issue_index + 6'd1;
            issue_pause <= issue_cylinder == 3'd7;
            if (issue_index == 6'd47) begin
              state <= STATE_DRAIN;
            end
          end
        end
        STATE_DRAIN: begin
          if (final_write) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Track the bookkeeping pipeline and the result posts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      book_valid <= 3'b000;
      post_valid <= 1'b0;
      event_start <= 8'd0;
    end else begin
      book_valid <= {book_valid[1:0], state == STATE_BOOK};
      post_valid <= result_valid;
      event_start <= (book_valid[1] && ignite) ? (8'd1 << book_cylinder2) : 8'd0;
    end
  end

  // Find the local angle of the next step
  assign next_phase = wrap_angle($signed({2'b00, step_angle}) + 15'sd1 - $signed({2'b00, firing_offset[book_count]}));

  always_ff @(posedge gated_clk) begin
    book_cylinder1 <= book_count;
    book_phase1 <= next_phase;
    book_span1 <= wrap_angle($signed({2'b00, valve_opening[book_count]}) - $signed({2'b00, valve_closing[book_count]}));
    book_closing1 <= valve_closing[book_count];
  end

  // Compare with valve closing and the armed start of combustion
  assign book_distance = wrap_angle($signed({2'b00, book_phase1}) - $signed({2'b00, book_closing1}));
  assign book_active = book_distance < book_span1;
  assign cylinder_soc = event_soc[book_cylinder1 * 13 +: 13];

  always_ff @(posedge gated_clk) begin
    book_cylinder2 <= book_cylinder1;
    book_reset2 <= book_phase1 == book_closing1;
    book_ignite2 <= event_armed[book_cylinder1] & (book_phase1 == cylinder_soc) & book_active;
  end

  // Update the burn state, igniting only a cylinder that is not already burning
  assign burning_kept = book_reset2 ? 1'b0 : burning[book_cylinder2];
  assign ignite = book_ignite2 & ~burning_kept;
  assign progress_kept = book_reset2 ? 24'd0 : wiebe_progress[book_cylinder2];
  assign fraction_kept = book_reset2 ? 24'd0 : mass_fraction[book_cylinder2];
  assign burning_next = ignite | burning_kept;
  assign progress_start = ignite ? 24'd0 : progress_kept;
  assign progress_sum = {1'b0, progress_start} + {7'd0, wiebe_rate[book_cylinder2]};
  assign progress_next = !burning_next ? progress_start : (progress_sum[24] ? PROGRESS_LIMIT : progress_sum[23:0]);

  // Issue the rounds, one cylinder per cycle and one idle cycle between rounds. The engine always takes the
  // burn-rate request first, so nine cycles separate a cylinder's operations in successive rounds, which
  // is exactly the time from a request to the write of its result.
  assign issue_round = issue_index[5:3];
  assign issue_cylinder = issue_index[2:0];
  assign request_valid = state == STATE_ISSUE && !issue_pause;
  assign request_tag = {issue_round, issue_cylinder};

  always_comb begin
    request_exp = 1'b0;
    request_operand = {8'd0, operand[issue_cylinder]};
    request_point = 5'd23;
    request_narrow = 1'b0;
    case (issue_round)
      ROUND_PROGRESS_LOG: begin
        request_operand = {8'd0, wiebe_progress[issue_cylinder]};
        request_point = 5'd22;
      end
      ROUND_WIEBE_EXP: begin
        request_exp = 1'b1;
        request_point = 5'd16;
      end
      ROUND_BURNED_EXP: begin
        request_exp = 1'b1;
      end
      ROUND_RATE_EXP: begin
        request_exp = 1'b1;
        request_point = 5'd18;
        request_narrow = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Select the per-cylinder operands of the coming result
  assign next_round = result_next_tag[5:3];
  assign next_cylinder = result_next_tag[2:0];
  assign burned_share = mass_fraction[next_cylinder] + {1'b0, kernel[next_cylinder], 7'd0};
  assign unburned_share = FULL_SCALE - mass_fraction[next_cylinder];

  always_comb begin
    chosen_multiplicand = 24'sd0;
    chosen_multiplier = 18'd0;
    chosen_addend = 43'd0;
    case (next_round)
      ROUND_MASS_LOG: begin
        chosen_multiplicand = $signed({6'd0, operand[next_cylinder][23:6]});
        chosen_multiplier = gas_mass[next_cylinder];
      end
      ROUND_PROGRESS_LOG: begin
        chosen_multiplier = {6'd0, wiebe_m1[next_cylinder]};
        chosen_addend = 43'($signed(wiebe_log_a[next_cylinder])) <<< 14;
      end
      ROUND_WIEBE_EXP: begin
        chosen_multiplicand = $signed({6'd0, unburned_share[23:6]});
        chosen_multiplier = gas_mass[next_cylinder];
      end
      ROUND_BURNED_EXP: begin
        chosen_multiplicand = $signed({6'd0, burned_share[23:6]});
        chosen_multiplier = {2'd0, mass_scale[next_cylinder]};
      end
      ROUND_RATE_EXP: begin
        chosen_multiplicand = $signed({12'd0, charge_heat[next_cylinder]});
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (result_next) begin
      held_multiplicand <= chosen_multiplicand;
      held_multiplier <= chosen_multiplier;
      held_addend <= chosen_addend;
      held_burning <= burning[next_cylinder];
      held_started <= wiebe_progress[next_cylinder] != 24'd0;
      held_fraction <= mass_fraction[next_cylinder];
    end
  end

  // Take the log of u or the burn fraction from the result itself
  assign result_round = result_tag[5:3];
  assign result_cylinder = result_tag[2:0];
  assign multiplicand = (result_round == ROUND_PROGRESS_LOG) ? result_value : held_multiplicand;
  assign multiplier = (result_round == ROUND_RATE_EXP) ? result_value[17:0] : held_multiplier;

  // Find the burned fraction from the second exp
  assign released = {1'b0, FULL_SCALE} - {1'b0, result_value};
  assign fraction_next = !held_burning ? held_fraction : ((!held_started || released[24]) ? 24'd0 : released[23:0]);

  // Multiply in carry-save form
  cte_carry_save #(
    .MULTIPLICAND_BITS(24),
    .MULTIPLIER_BITS(19),
    .PRODUCT_BITS(43)
  ) u_product (
    .wide_factor(multiplicand),
    .narrow_factor($signed({1'b0, multiplier})),
    .addend(held_addend),
    .sum(product_rows[0]),
    .carry(product_rows[1])
  );

  // Take the cylinder's kept fraction and mass log with the result, a stage ahead of their use
  always_ff @(posedge gated_clk) begin
    post_round <= result_round;
    post_cylinder <= result_cylinder;
    post_value <= result_value;
    post_zero <= result_zero;
    post_product <= product_rows;
    post_fraction <= fraction_next;
    post_kept_fraction <= mass_fraction[result_cylinder];
    post_mass_log <= burn_heat[result_cylinder];
  end

  // Finish each round's post-processing
  assign product = $signed(post_product[0] + post_product[1]);
  assign wiebe_negated = -($signed({2'b00, post_value}) <<< 1);
  assign fraction_gain = $signed({1'b0, post_fraction}) - $signed({1'b0, post_kept_fraction});
  assign gain_exponent = 26'(post_value) - 26'($signed(post_mass_log)) - 26'sd393216;
  assign gain_operand = post_zero ? 24'h800000 : saturate_signed(43'(gain_exponent));

  // Write the per-cylinder state and the next bank
  always_ff @(posedge gated_clk) begin
    if (run_start) begin
      burning <= '0;
      wiebe_progress <= '0;
      mass_fraction <= '0;
      charge_heat <= '0;
      burn_fraction <= '0;
      burn_heat <= '0;
      unburned_gas <= '0;
      burned_gas <= '0;
      burned_weight <= '0;
    end else begin
      if (book_valid[1]) begin
        burning[book_cylinder2] <= burning_next;
        wiebe_progress[book_cylinder2] <= progress_next;
        mass_fraction[book_cylinder2] <= fraction_kept;
        operand[book_cylinder2] <= fraction_kept + {1'b0, kernel[book_cylinder2], 7'd0};
        if (ignite) begin
          charge_heat[book_cylinder2] <= event_heat[book_cylinder2 * 12 +: 12];
        end
      end
      if (post_valid) begin
        case (post_round)
          ROUND_MASS_LOG: begin
            burned_gas[post_cylinder] <= saturate_gas(product >>> 17);
            // Keep log2(mb) in the burn heat register until the rate round replaces it
            burn_heat[post_cylinder] <= post_value;
          end
          ROUND_PROGRESS_LOG: begin
            operand[post_cylinder] <= saturate_signed(product >>> 9);
          end
          ROUND_WIEBE_EXP: begin
            unburned_gas[post_cylinder] <= saturate_gas(product >>> 17);
            operand[post_cylinder] <= saturate_signed(43'(wiebe_negated));
          end
          ROUND_BURNED_EXP: begin
            burned_weight[post_cylinder] <= (product >>> 17) > 43'sd65535 ? 16'hFFFF : 16'(product >>> 17);
            operand[post_cylinder] <= fraction_gain[24] ? 24'd0 : fraction_gain[23:0];
            mass_fraction[post_cylinder] <= post_fraction;
          end
          ROUND_GAIN_LOG: begin
            operand[post_cylinder] <= gain_operand;
          end
          ROUND_RATE_EXP: begin
            burn_fraction[post_cylinder] <= post_value[17:0];
            burn_heat[post_cylinder] <= saturate_signed(product >>> 1);
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
