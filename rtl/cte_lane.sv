// Integration lane

// Kept as a unit in synthesis, for the area count per unit
(* keep_hierarchy *)
module cte_lane #(
  parameter int LANE_ID = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              slot_valid,
  input  logic [2:0]        slot_cyl,
  input  logic [2:0]        slot_sub,
  input  logic              slot_prime,
  input  logic              step_start,
  input  logic [12:0]       step_angle,
  input  logic [15:0]       step_rpm,
  input  logic              run_start,

  input  logic [31:0]       start_pressure,
  input  logic [23:0]       wall_temperature,
  input  logic [23:0]       woschni_constant,
  input  logic [23:0]       gas_constant_log,

  input  logic              param_write,
  input  logic [2:0]        param_cyl,
  input  logic [3:0]        param_index,
  input  logic [31:0]       param_wdata,
  output logic [31:0]       param_rdata,

  input  logic [7:0]        event_armed,
  input  logic [8*13-1:0]   event_soc,
  input  logic [8*12-1:0]   event_heat,
  output logic [7:0]        event_start,
`ifdef CTE_DIESEL
  input  logic [7:0]        pilot_armed,
  input  logic [8*13-1:0]   pilot_soc,
  input  logic [8*12-1:0]   pilot_heat,
  output logic [7:0]        pilot_start,
`endif

  input  logic [4:0]        table_req,
  input  logic              table_write,
  input  logic [8:0]        table_index,
  input  logic [63:0]       table_wdata,
  output logic [63:0]       table_rdata,
  output logic              table_done,

  output logic              result_valid,
  output logic [63:0]       result_data,
  output logic              busy
);

  import cte_pkg::*;

  // Parameter bank
  logic [7:0][12:0]  firing_offset;
  logic [7:0][12:0]  valve_closing;
  logic [7:0][12:0]  valve_opening;
  logic [7:0][15:0]  wiebe_log_a;
  logic [7:0][11:0]  wiebe_m1;
  logic [7:0][17:0]  wiebe_rate;
  logic [7:0][15:0]  kernel;
  logic [7:0][15:0]  mass_scale;
  logic [7:0][17:0]  gas_mass;
  logic [7:0][8:0]   param_clk;
`ifdef CTE_DIESEL
  logic [7:0][15:0]  wiebe_log_a2;
  logic [7:0][11:0]  wiebe_m1_2;
  logic [7:0][17:0]  wiebe_rate2;
  logic [7:0][11:0]  wiebe_share2;
  logic [7:0][3:0]   second_param_clk;
`endif
  logic [31:0]       pressure_read;
  logic              parameter_write;
  logic [2:0]        parameter_cylinder;
  logic [3:0]        parameter_index;
  logic [31:0]       parameter_wdata;
  logic [31:0]       parameter_read;

  // Slot pipeline
  logic              pipeline_clk;
  logic              pipeline_enable;
  logic [16:0]       stage_valid;
  logic [16:0]       stage_zone;
  logic [16:0][2:0]  stage_cylinder;
  logic [16:0][2:0]  stage_sub;
  logic [16:3]       stage_active;
  logic [16:0]       stage_prime;
  logic              read_active;

  // Table access
  logic [3:1]        table_stage;
  logic [3:1][4:0]   table_stage_id;
  logic              table_busy;
  logic [4:0]        table_select;

  // Memory ports
  logic              unburned_enable;
  logic              unburned_claim;
  logic              unburned_write;
  logic [5:0]        unburned_addr;
  logic [63:0]       unburned_wdata;
  logic [63:0]       unburned_rdata;
  logic [63:0]       unburned_word;
  logic              burned_enable;
  logic              burned_claim;
  logic              burned_write;
  logic [5:0]        burned_addr;
  logic [63:0]       burned_wdata;
  logic [63:0]       burned_rdata;
  logic [63:0]       burned_word;
  logic              map_enable;
  logic              map_claim;
  logic [8:0]        map_addr;
  logic [63:0]       map_rdata;
  logic [63:0]       map_word;
  logic              geometry_enable;
  logic              geometry_claim;
  logic [8:0]        geometry_addr;
  logic [63:0]       geometry_rdata;
  logic [63:0]       geometry_word;
  logic              log_exp_enable;
  logic              log_exp_claim;
  logic [7:0]        log_exp_addr;
  logic [63:0]       log_exp_rdata;
  logic [63:0]       log_exp_word;

  // Unit connections
  logic [31:0]       zone_temperature;
  logic [17:0]       inverse_heat_capacity;
  logic              active_early;
  logic              active;
  logic signed [17:0] volume_step;
  logic [17:0]       inverse_volume;
  logic              bank_taken;
  logic              capture_pressure_valid;
  logic [2:0]        capture_pressure_cylinder;
  logic [31:0]       capture_pressure;
  logic              capture_temperature_valid;
  logic [2:0]        capture_temperature_cylinder;
  logic [23:0]       capture_temperature;
  logic              result_load;
  logic [63:0]       result_word;
  logic [7:0][17:0]  burn_fraction;
  logic [7:0][23:0]  burn_heat;
  logic [7:0][17:0]  unburned_gas;
  logic [7:0][17:0]  burned_gas;
  logic [7:0][17:0]  mass_step;
  logic [7:0][15:0]  start_weight;
  logic [7:0][15:0]  end_weight;
  logic [7:0][17:0]  wall_coefficient;
  logic [7:0][17:0]  gas_ratio;
  logic              burn_busy;
  logic              wall_busy;

  // Log/exp engine connections
  logic              burn_request_valid;
  logic              burn_request_exp;
  logic [31:0]       burn_request_operand;
  logic [4:0]        burn_request_point;
  logic              burn_request_narrow;
  logic              wall_request_valid;
  logic              wall_request_ready;
  logic              wall_request_exp;
  logic [31:0]       wall_request_operand;
  logic [4:0]        wall_request_point;
  logic              wall_request_narrow;
  logic [5:0]        wall_request_tag;
  logic              wall_result_next;
  logic [5:0]        log_exp_next_tag;
  logic              burn_result_valid;
  logic              wall_result_valid;
  logic signed [23:0] log_exp_value;
  logic [5:0]        log_exp_tag;

  // Register the parameter bus at the lane, because the register file sits far across the block.
  // The register file allows two cycles for a parameter access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parameter_write <= 1'b0;
    end else begin
      parameter_write <= param_write;
    end
  end

  always_ff @(posedge clk) begin
    parameter_cylinder <= param_cyl;
    parameter_index <= param_index;
    parameter_wdata <= param_wdata;
  end

  // Write each parameter register through its own clock gate
  for (genvar cylinder = 0; cylinder < 8; cylinder++) begin : g_parameter
    logic [12:0] offset_register;
    logic [12:0] closing_register;
    logic [12:0] opening_register;
    logic [15:0] log_a_register;
    logic [11:0] m1_register;
    logic [17:0] rate_register;
    logic [15:0] kernel_register;
    logic [15:0] scale_register;
    logic [17:0] gas_register;

    for (genvar index = 0; index < 9; index++) begin : g_register
      cte_clock_gate u_param_gate (
        .clk(clk),
        .enable(parameter_write && parameter_cylinder == 3'(cylinder) && parameter_index == 4'(index)),
        .test_enable(scan_en),
        .gated_clk(param_clk[cylinder][index])
      );
    end

    always_ff @(posedge param_clk[cylinder][PARAM_OFFSET] or negedge rst_n) begin
      if (!rst_n) begin
        offset_register <= '0;
      end else begin
        offset_register <= parameter_wdata[12:0];
      end
    end

    always_ff @(posedge param_clk[cylinder][PARAM_IVC] or negedge rst_n) begin
      if (!rst_n) begin
        closing_register <= '0;
      end else begin
        closing_register <= parameter_wdata[12:0];
      end
    end

    always_ff @(posedge param_clk[cylinder][PARAM_EVO] or negedge rst_n) begin
      if (!rst_n) begin
        opening_register <= '0;
      end else begin
        opening_register <= parameter_wdata[12:0];
      end
    end

    always_ff @(posedge param_clk[cylinder][PARAM_WIEBE_LOG_A] or negedge rst_n) begin
      if (!rst_n) begin
        log_a_register <= '0;
      end else begin
        log_a_register <= parameter_wdata[15:0];
      end
    end

    always_ff @(posedge param_clk[cylinder][PARAM_WIEBE_M1] or negedge rst_n) begin
      if (!rst_n) begin
        m1_register <= '0;
      end else begin
        m1_register <= parameter_wdata[11:0];
      end
    end

    always_ff @(posedge param_clk[cylinder][PARAM_WIEBE_RATE] or negedge rst_n) begin
      if (!rst_n) begin
        rate_register <= '0;
      end else begin
        rate_register <= parameter_wdata[17:0];
      end
    end

    always_ff @(posedge param_clk[cylinder][PARAM_KERNEL] or negedge rst_n) begin
      if (!rst_n) begin
        kernel_register <= '0;
      end else begin
        kernel_register <= parameter_wdata[15:0];
      end
    end

    always_ff @(posedge param_clk[cylinder][PARAM_MASS_SCALE] or negedge rst_n) begin
      if (!rst_n) begin
        scale_register <= '0;
      end else begin
        scale_register <= parameter_wdata[15:0];
      end
    end

    always_ff @(posedge param_clk[cylinder][PARAM_GAS_MASS] or negedge rst_n) begin
      if (!rst_n) begin
        gas_register <= '0;
      end else begin
        gas_register <= parameter_wdata[17:0];
      end
    end

    assign firing_offset[cylinder] = offset_register;
    assign valve_closing[cylinder] = closing_register;
    assign valve_opening[cylinder] = opening_register;
    assign wiebe_log_a[cylinder] = log_a_register;
    assign wiebe_m1[cylinder] = m1_register;
    assign wiebe_rate[cylinder] = rate_register;
    assign kernel[cylinder] = kernel_register;
    assign mass_scale[cylinder] = scale_register;
    assign gas_mass[cylinder] = gas_register;

`ifdef CTE_DIESEL
    logic [15:0] log_a2_register;
    logic [11:0] m1_2_register;
    logic [17:0] rate2_register;
    logic [11:0] share2_register;

    for (genvar index = 0; index < 4; index++) begin : g_second_register
      cte_clock_gate u_param_gate (
        .clk(clk),
        .enable(parameter_write && parameter_cylinder == 3'(cylinder) && parameter_index == PARAM_WIEBE_LOG_A2 + 4'(index)),
        .test_enable(scan_en),
        .gated_clk(second_param_clk[cylinder][index])
      );
    end

    always_ff @(posedge second_param_clk[cylinder][0] or negedge rst_n) begin
      if (!rst_n) begin
        log_a2_register <= '0;
      end else begin
        log_a2_register <= parameter_wdata[15:0];
      end
    end

    always_ff @(posedge second_param_clk[cylinder][1] or negedge rst_n) begin
      if (!rst_n) begin
        m1_2_register <= '0;
      end else begin
        m1_2_register <= parameter_wdata[11:0];
      end
    end

    always_ff @(posedge second_param_clk[cylinder][2] or negedge rst_n) begin
      if (!rst_n) begin
        rate2_register <= '0;
      end else begin
        rate2_register <= parameter_wdata[17:0];
      end
    end

    always_ff @(posedge second_param_clk[cylinder][3] or negedge rst_n) begin
      if (!rst_n) begin
        share2_register <= '0;
      end else begin
        share2_register <= parameter_wdata[11:0];
      end
    end

    assign wiebe_log_a2[cylinder] = log_a2_register;
    assign wiebe_m1_2[cylinder] = m1_2_register;
    assign wiebe_rate2[cylinder] = rate2_register;
    assign wiebe_share2[cylinder] = share2_register;
`endif
  end

  // Read back a parameter register, or the cylinder pressure held in the integrator
  always_comb begin
    parameter_read = 32'd0;
    case (parameter_index)
      PARAM_OFFSET: parameter_read = {19'd0, firing_offset[parameter_cylinder]};
      PARAM_IVC: parameter_read = {19'd0, valve_closing[parameter_cylinder]};
      PARAM_EVO: parameter_read = {19'd0, valve_opening[parameter_cylinder]};
      PARAM_WIEBE_LOG_A: parameter_read = {16'd0, wiebe_log_a[parameter_cylinder]};
      PARAM_WIEBE_M1: parameter_read = {20'd0, wiebe_m1[parameter_cylinder]};
      PARAM_WIEBE_RATE: parameter_read = {14'd0, wiebe_rate[parameter_cylinder]};
      PARAM_KERNEL: parameter_read = {16'd0, kernel[parameter_cylinder]};
      PARAM_MASS_SCALE: parameter_read = {16'd0, mass_scale[parameter_cylinder]};
      PARAM_GAS_MASS: parameter_read = {14'd0, gas_mass[parameter_cylinder]};
      PARAM_PRESSURE: parameter_read = pressure_read;
`ifdef CTE_DIESEL
      PARAM_WIEBE_LOG_A2: parameter_read = {16'd0, wiebe_log_a2[parameter_cylinder]};
      PARAM_WIEBE_M1_2: parameter_read = {20'd0, wiebe_m1_2[parameter_cylinder]};
      PARAM_WIEBE_RATE2: parameter_read = {14'd0, wiebe_rate2[parameter_cylinder]};
      PARAM_WIEBE_SHARE2: parameter_read = {20'd0, wiebe_share2[parameter_cylinder]};
`endif
      default: parameter_read = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    param_rdata <= parameter_read;
  end

  // Gate the pipeline while no slot or table access is in flight
  assign table_busy = (|table_req) | (|table_stage);
  assign pipeline_enable = slot_valid | (|stage_valid) | run_start | table_busy;

  cte_clock_gate u_pipeline_gate (
    .clk(clk),
    .enable(pipeline_enable),
    .test_enable(scan_en),
    .gated_clk(pipeline_clk)
  );

  // Issue the unburned item with the slot and the burned item one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[15:0], slot_valid | (stage_valid[0] & ~stage_zone[0])};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    stage_zone <= {stage_zone[15:0], ~slot_valid};
    stage_cylinder <= {stage_cylinder[15:0], slot_valid ? slot_cyl : stage_cylinder[0]};
    stage_sub <= {stage_sub[15:0], slot_valid ? slot_sub : stage_sub[0]};
    stage_active <= {stage_active[15:3], active};
    stage_prime <= {stage_prime[15:0], slot_valid ? slot_prime : stage_prime[0]};
  end

  // Use the registered activity for the burned read, one cycle after the unburned one
  assign read_active = stage_zone[1] ? active : active_early;

  // Track table accesses through the read latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_stage <= '0;
      table_done <= 1'b0;
    end else begin
      table_stage <= {table_stage[2:1], |table_req};
      table_done <= table_stage[3];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    table_stage_id <= {table_stage_id[2:1], table_req};
  end

  always_ff @(posedge pipeline_clk) begin
    if (table_stage[3]) begin
      table_rdata <= ({64{table_stage_id[3][TABLE_UNBURNED]}} & unburned_word)
                   | ({64{table_stage_id[3][TABLE_BURNED]}} & burned_word)
                   | ({64{table_stage_id[3][TABLE_PROPERTY]}} & map_word)
                   | ({64{table_stage_id[3][TABLE_GEOMETRY]}} & geometry_word)
                   | ({64{table_stage_id[3][TABLE_LOG_EXP]}} & log_exp_word);
    end
  end

  // Give table accesses the memory ports, which are idle whenever the lane is halted
  // Address and write data follow the units' copies of their enables, which no reset clears, and not the
  // table request, which comes late from the register port. The reset-cleared requests and enables reach
  // the memory enable and write enable alone.
  always_comb begin
    for (int index = 0; index < 5; index++) begin
      table_select[index] = table_req[index];
    end
  end

  cte_sram_64x64 u_state_unburned (
    .clk(clk),
    .enable(table_select[TABLE_UNBURNED] | unburned_enable),
    .write((table_select[TABLE_UNBURNED] & table_write) | unburned_write),
    .addr(unburned_claim ? unburned_addr : table_index[5:0]),
    .wdata(unburned_claim ? unburned_wdata : table_wdata),
    .rdata(unburned_rdata)
  );

  cte_sram_64x64 u_state_burned (
    .clk(clk),
    .enable(table_select[TABLE_BURNED] | burned_enable),
    .write((table_select[TABLE_BURNED] & table_write) | burned_write),
    .addr(burned_claim ? burned_addr : table_index[5:0]),
    .wdata(burned_claim ? burned_wdata : table_wdata),
    .rdata(burned_rdata)
  );

  cte_sram_512x64 u_property_map (
    .clk(clk),
    .enable(table_select[TABLE_PROPERTY] | map_enable),
    .write(table_select[TABLE_PROPERTY] & table_write),
    .addr(map_claim ? map_addr : table_index),
    .wdata(table_wdata),
    .rdata(map_rdata)
  );

  cte_sram_512x64 u_geometry_table (
    .clk(clk),
    .enable(table_select[TABLE_GEOMETRY] | geometry_enable),
    .write(table_select[TABLE_GEOMETRY] & table_write),
    .addr(geometry_claim ? geometry_addr : table_index),
    .wdata(table_wdata),
    .rdata(geometry_rdata)
  );

  cte_sram_256x64 u_log_exp_table (
    .clk(clk),
    .enable(table_select[TABLE_LOG_EXP] | log_exp_enable),
    .write(table_select[TABLE_LOG_EXP] & table_write),
    .addr(log_exp_claim ? log_exp_addr : table_index[7:0]),
    .wdata(table_wdata),
    .rdata(log_exp_rdata)
  );

  // Loop units
  cte_geometry u_geometry (
    .clk(clk),
    .scan_en(scan_en),
    .pipeline_enable(pipeline_enable),
    .unburned_stage(stage_valid[13:0] & ~stage_zone[13:0]),
    .slot_cylinder(stage_cylinder[0]),
    .slot_sub(stage_sub[0]),
    .step_angle(step_angle),
    .firing_offset(firing_offset),
    .valve_closing(valve_closing),
    .valve_opening(valve_opening),
    .active_early(active_early),
    .active(active),
    .table_enable(geometry_enable),
    .table_claim(geometry_claim),
    .table_addr(geometry_addr),
    .table_rdata(geometry_rdata),
    .table_word(geometry_word),
    .volume_step(volume_step),
    .inverse_volume(inverse_volume)
  );

  cte_property u_property (
    .clk(clk),
    .scan_en(scan_en),
    .pipeline_enable(pipeline_enable),
    .lookup_next(stage_valid[3]),
    .lookup_valid(stage_valid[4]),
    .lookup_zone(stage_zone[4]),
    .lookup_temperature(zone_temperature),
    .map_enable(map_enable),
    .map_claim(map_claim),
    .map_addr(map_addr),
    .map_rdata(map_rdata),
    .map_word(map_word),
    .inverse_heat_capacity(inverse_heat_capacity)
  );

  cte_integrator #(
    .LANE_ID(LANE_ID)
  ) u_integrator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pipeline_enable(pipeline_enable),
    .stage_valid(stage_valid),
    .stage_zone(stage_zone),
    .stage_cylinder(stage_cylinder),
    .stage_sub(stage_sub),
    .stage_active(stage_active),
    .stage_prime(stage_prime),
    .read_active(read_active),
    .run_start(run_start),
    .start_pressure(start_pressure),
    .host_pressure_write(parameter_write && parameter_index == PARAM_PRESSURE),
    .host_cylinder(parameter_cylinder),
    .host_pressure(parameter_wdata),
    .host_pressure_read(pressure_read),
    .wall_temperature(wall_temperature),
    .next_burn_fraction(burn_fraction),
    .next_burn_heat(burn_heat),
    .next_unburned_gas(unburned_gas),
    .next_burned_gas(burned_gas),
    .next_mass_step(mass_step),
    .next_start_weight(start_weight),
    .next_end_weight(end_weight),
    .next_wall_coefficient(wall_coefficient),
    .next_gas_ratio(gas_ratio),
    .unburned_enable(unburned_enable),
    .unburned_claim(unburned_claim),
    .unburned_write(unburned_write),
    .unburned_addr(unburned_addr),
    .unburned_wdata(unburned_wdata),
    .unburned_rdata(unburned_rdata),
    .unburned_word(unburned_word),
    .burned_enable(burned_enable),
    .burned_claim(burned_claim),
    .burned_write(burned_write),
    .burned_addr(burned_addr),
    .burned_wdata(burned_wdata),
    .burned_rdata(burned_rdata),
    .burned_word(burned_word),
    .zone_temperature(zone_temperature),
    .inverse_heat_capacity(inverse_heat_capacity),
    .volume_step(volume_step),
    .inverse_volume(inverse_volume),
    .bank_taken(bank_taken),
    .capture_pressure_valid(capture_pressure_valid),
    .capture_pressure_cylinder(capture_pressure_cylinder),
    .capture_pressure(capture_pressure),
    .capture_temperature_valid(capture_temperature_valid),
    .capture_temperature_cylinder(capture_temperature_cylinder),
    .capture_temperature(capture_temperature),
    .result_load(result_load),
    .result_word(result_word)
  );

  // Per-step units and their log/exp engine
  cte_burn_rate u_burn_rate (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .run_start(run_start),
    .step_start(step_start),
    .step_angle(step_angle),
    .bank_taken(bank_taken),
    .firing_offset(firing_offset),
    .valve_closing(valve_closing),
    .valve_opening(valve_opening),
    .wiebe_log_a(wiebe_log_a),
    .wiebe_m1(wiebe_m1),
    .wiebe_rate(wiebe_rate),
    .kernel(kernel),
    .mass_scale(mass_scale),
    .gas_mass(gas_mass),
`ifdef CTE_DIESEL
    .wiebe_log_a2(wiebe_log_a2),
    .wiebe_m1_2(wiebe_m1_2),
    .wiebe_rate2(wiebe_rate2),
    .wiebe_share2(wiebe_share2),
`endif
    .event_armed(event_armed),
    .event_soc(event_soc),
    .event_heat(event_heat),
    .event_start(event_start),
`ifdef CTE_DIESEL
    .pilot_armed(pilot_armed),
    .pilot_soc(pilot_soc),
    .pilot_heat(pilot_heat),
    .pilot_start(pilot_start),
`endif
    .request_valid(burn_request_valid),
    .request_exp(burn_request_exp),
    .request_operand(burn_request_operand),
    .request_point(burn_request_point),
    .request_narrow(burn_request_narrow),
    .result_valid(burn_result_valid),
    .result_value(log_exp_value),
    .burn_fraction(burn_fraction),
    .burn_heat(burn_heat),
    .unburned_gas(unburned_gas),
    .burned_gas(burned_gas),
    .mass_step(mass_step),
    .start_weight(start_weight),
    .end_weight(end_weight),
    .busy(burn_busy)
  );

  cte_wall_heat u_wall_heat (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .run_start(run_start),
    .step_start(step_start),
    .step_rpm(step_rpm),
    .woschni_constant(woschni_constant),
    .gas_constant_log(gas_constant_log),
    .capture_pressure_valid(capture_pressure_valid),
    .capture_pressure_cylinder(capture_pressure_cylinder),
    .capture_pressure(capture_pressure),
    .capture_temperature_valid(capture_temperature_valid),
    .capture_temperature_cylinder(capture_temperature_cylinder),
    .capture_temperature(capture_temperature),
    .request_valid(wall_request_valid),
    .request_ready(wall_request_ready),
    .request_exp(wall_request_exp),
    .request_operand(wall_request_operand),
    .request_point(wall_request_point),
    .request_narrow(wall_request_narrow),
    .request_tag(wall_request_tag),
    .result_next(wall_result_next),
    .result_next_tag(log_exp_next_tag),
    .result_valid(wall_result_valid),
    .result_value(log_exp_value),
    .result_tag(log_exp_tag),
    .wall_coefficient(wall_coefficient),
    .gas_ratio(gas_ratio),
    .busy(wall_busy)
  );

  cte_log_exp u_log_exp (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .table_active(table_busy),
    .burn_valid(burn_request_valid),
    .burn_exp(burn_request_exp),
    .burn_operand(burn_request_operand),
    .burn_point(burn_request_point),
    .burn_narrow(burn_request_narrow),
    .wall_valid(wall_request_valid),
    .wall_ready(wall_request_ready),
    .wall_exp(wall_request_exp),
    .wall_operand(wall_request_operand),
    .wall_point(wall_request_point),
    .wall_narrow(wall_request_narrow),
    .wall_tag(wall_request_tag),
    .table_enable(log_exp_enable),
    .table_claim(log_exp_claim),
    .table_addr(log_exp_addr),
    .table_rdata(log_exp_rdata),
    .table_word(log_exp_word),
    .wall_result_next(wall_result_next),
    .result_next_tag(log_exp_next_tag),
    .burn_result_valid(burn_result_valid),
    .wall_result_valid(wall_result_valid),
    .result_value(log_exp_value),
    .result_tag(log_exp_tag)
  );

  // Send the result, lane 1 one cycle behind lane 0 so the two never push together
  if (LANE_ID == 0) begin : g_result_direct
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        result_valid <= 1'b0;
      end else begin
        result_valid <= result_load;
      end
    end

    assign result_data = result_word;
  end else begin : g_result_delayed
    logic result_pending;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        result_pending <= 1'b0;
        result_valid <= 1'b0;
      end else begin
        result_pending <= result_load;
        result_valid <= result_pending;
      end
    end

    always_ff @(posedge clk) begin
      if (result_pending) begin
        result_data <= result_word;
      end
    end
  end

  assign busy = (|stage_valid) | result_valid | burn_busy | wall_busy;

endmodule
