// Integrator

// Kept as a unit in synthesis, for the area count per unit
(* keep_hierarchy *)
module cte_integrator #(
  parameter int LANE_ID = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                pipeline_enable,

  input  logic [16:0]         stage_valid,
  input  logic [16:0]         stage_zone,
  input  logic [16:0][2:0]    stage_cylinder,
  input  logic [16:0][2:0]    stage_sub,
  input  logic [16:3]         stage_active,
  input  logic [16:0]         stage_prime,
  input  logic                read_active,

  input  logic                run_start,
  input  logic [31:0]         start_pressure,
  input  logic                host_pressure_write,
  input  logic [2:0]          host_cylinder,
  input  logic [31:0]         host_pressure,
  output logic [31:0]         host_pressure_read,
  input  logic [23:0]         wall_temperature,

  input  logic [7:0][17:0]    next_burn_fraction,
  input  logic [7:0][23:0]    next_burn_heat,
  input  logic [7:0][17:0]    next_unburned_gas,
  input  logic [7:0][17:0]    next_burned_gas,
  input  logic [7:0][17:0]    next_mass_step,
  input  logic [7:0][15:0]    next_start_weight,
  input  logic [7:0][15:0]    next_end_weight,
  input  logic [7:0][17:0]    next_wall_coefficient,
  input  logic [7:0][17:0]    next_gas_ratio,

  output logic                unburned_enable,
  output logic                unburned_claim,
  output logic                unburned_write,
  output logic [5:0]          unburned_addr,
  output logic [63:0]         unburned_wdata,
  input  logic [63:0]         unburned_rdata,
  output logic [63:0]         unburned_word,
  output logic                burned_enable,
  output logic                burned_claim,
  output logic                burned_write,
  output logic [5:0]          burned_addr,
  output logic [63:0]         burned_wdata,
  input  logic [63:0]         burned_rdata,
  output logic [63:0]         burned_word,

  output logic [31:0]         zone_temperature,
  input  logic [17:0]         inverse_heat_capacity,
  input  logic signed [17:0]  volume_step,
  input  logic [17:0]         inverse_volume,

  output logic                bank_taken,
  output logic                capture_pressure_valid,
  output logic [2:0]          capture_pressure_cylinder,
  output logic [31:0]         capture_pressure,
  output logic                capture_temperature_valid,
  output logic [2:0]          capture_temperature_cylinder,
  output logic [23:0]         capture_temperature,

  output logic                result_load,
  output logic [63:0]         result_word
);

  logic                      gated_clk;
  logic [16:0]               unburned_at;
  logic [16:0]               burned_at;

  // Per-cylinder bank, pressure and torque
  logic [7:0]                bank_load;
  logic [7:0]                bank_clk;
  logic [7:0]                pressure_load;
  logic [7:0]                pressure_clk;
  logic [7:0]                change_load;
  logic [7:0]                change_clk;
  logic [7:0]                torque_load;
  logic [7:0]                torque_clk;
  logic [7:0][17:0]          burn_fraction;
  logic [7:0][23:0]          burn_heat;
  logic [7:0][17:0]          unburned_gas;
  logic [7:0][17:0]          burned_gas;
  logic [7:0][17:0]          mass_step;
  logic [7:0][15:0]          start_weight;
  logic [7:0][15:0]          end_weight;
  logic [7:0][17:0]          wall_coefficient;
  logic [7:0][17:0]          gas_ratio;
  logic [7:0][31:0]          pressure;
  logic [7:0][23:0]          pressure_change;
  logic [7:0][23:0]          torque;

  // Per-step values and pressures selected a stage ahead of their products
  logic [17:0]               ratio_ahead;
  logic signed [23:0]        change_ahead;
  logic [31:0]               pressure_ahead;
  logic [17:0]               ratio_selected;
  logic signed [23:0]        change_selected;
  logic [31:0]               pressure_selected;
  logic [17:0]               coefficient_selected;
  logic signed [23:0]        heat_selected;
  logic [17:0]               fraction_selected;
  logic [17:0]               step_selected;
  logic [17:0]               gas_base;
  logic [17:0]               gas_move;
  logic                      gas_burned;
  logic [17:0]               gas_selected;
  logic [15:0]               weight_selected;

  // Shared product of pressure work and volume work
  logic signed [24:0]        work_multiplicand;
  logic signed [18:0]        work_multiplier;
  logic [1:0][41:0]          work_product;
  logic [1:0][41:0]          work_rows;
  logic signed [41:0]        work_sum;
  logic signed [17:0]        pressure_work;
  logic signed [41:0]        volume_work;

  // Zone temperature pipeline
  logic [11:5][31:0]         temperature;
  logic [13:12][23:0]        temperature_top;
  logic [23:0]               word_top;
  logic signed [23:0]        wall_difference;
  logic [1:0][41:0]          compression_product;
  logic [1:0][41:0]          compression_rows;
  logic signed [22:0]        compression_term;
  logic signed [22:0]        compression_held;
  logic [1:0][41:0]          wall_product;
  logic [1:0][41:0]          wall_rows;
  logic signed [20:0]        wall_term;
  logic signed [23:0]        zone_heat;
  logic signed [23:0]        zone_heat_held;
  logic [1:0][41:0]          heat_product;
  logic [1:0][41:0]          heat_rows;
  logic signed [26:0]        temperature_step;
  logic signed [23:0]        pressure_temperature_step;
  logic [31:0]               new_temperature;
  logic [23:0]               new_temperature_top;
  logic [1:0][41:0]          gas_product;
  logic [1:0][41:0]          gas_rows;
  logic signed [41:0]        zone_work;

  // Shared product of mixing and pressure change
  logic signed [23:0]        mixing_difference;
  logic signed [23:0]        mix_multiplicand;
  logic [17:0]               mix_multiplier;
  logic [1:0][41:0]          mix_product;
  logic [1:0][41:0]          mix_rows;
  logic signed [41:0]        mix_sum;
  logic signed [32:0]        mixing_term;
  logic signed [27:0]        pressure_step;

  // Pressure update
  logic signed [43:0]        work_partial;
  logic signed [23:0]        energy_sum;

  // Mean temperature
  logic signed [23:0]        mean_difference;
  logic [23:0]               mean_base;
  logic [1:0][41:0]          mean_product;
  logic [1:0][41:0]          mean_rows;
  logic [23:0]               mean_temperature;

  // Combinational values
  logic signed [24:0]        wall_offset;
  logic signed [25:0]        zone_sum;
  logic signed [33:0]        temperature_sum;
  logic signed [41:0]        compression_sum;
  logic signed [41:0]        wall_sum;
  logic signed [24:0]        mixing_span;
  logic signed [24:0]        mean_span;
  logic [23:0]               mean_upper;
  logic [23:0]               mean_lower;
  logic signed [41:0]        mean_total;
  logic signed [44:0]        energy_total;
  logic signed [24:0]        torque_step;
  logic [23:0]               torque_next;
  logic [31:0]               pressure_held;
  logic [23:0]               torque_held;
  logic signed [33:0]        pressure_total;
  logic [31:0]               pressure_next;
  logic [21:0]               gas_span;
  logic signed [19:0]        gas_sum;
  logic [16:12]              write_at;
  logic                      unburned_write_claim;
  logic                      burned_write_claim;
  logic signed [23:0]        change_next;

  function automatic logic signed [23:0] saturate_24(input logic signed [44:0] value);
    if (value > 45'sd8388607) begin
      return 24'sd8388607;
    end else if (value < -45'sd8388608) begin
      return -24'sd8388608;
    end else begin
      return value[23:0];
    end
  endfunction

  assign unburned_at = stage_valid & ~stage_zone;
  assign burned_at = stage_valid & stage_zone;

  // Write nothing back from the step that only primes the per-step values
  assign write_at = stage_valid[16:12] & ~stage_prime[16:12];

  cte_clock_gate u_clock_gate (
    .clk(clk),
    .enable(pipeline_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Copy the port enables and write selects into flops without reset, one stage ahead
  // The copies steer the address and data multiplexers, so a core reset reaches the memory enables alone and
  // can only cancel an access. They differ from the enables only in the cycle after a reset, when no access runs.
  always_ff @(posedge clk) begin
    unburned_claim <= (stage_valid[0] & ~stage_zone[0]) | (stage_valid[11] & ~stage_prime[11] & ~stage_zone[11]);
    unburned_write_claim <= stage_valid[11] & ~stage_prime[11] & ~stage_zone[11];
    burned_claim <= (stage_valid[0] & stage_zone[0]) | (stage_valid[11] & ~stage_prime[11] & stage_zone[11]);
    burned_write_claim <= stage_valid[11] & ~stage_prime[11] & stage_zone[11];
  end

  // Read both zone words, and write the new temperatures eleven stages later
  always_comb begin
    unburned_write = write_at[12] & ~stage_zone[12];
    unburned_enable = unburned_at[1] | unburned_write;
    unburned_addr = unburned_write_claim ? {stage_cylinder[12], 3'd0} : {stage_cylinder[1], 2'd0, ~read_active};
    unburned_wdata = {32'd0, new_temperature};
    burned_write = write_at[12] & stage_zone[12];
    burned_enable = burned_at[1] | burned_write;
    burned_addr = burned_write_claim ? {stage_cylinder[12], 3'd0} : {stage_cylinder[1], 2'd0, ~read_active};
    burned_wdata = {32'd0, new_temperature};
  end

  always_ff @(posedge gated_clk) begin
    unburned_word <= unburned_rdata;
    burned_word <= burned_rdata;
  end

  // Take the per-step values of a cylinder as its first sub-step issues
  always_comb begin
    for (int cylinder = 0; cylinder < 8; cylinder++) begin
      bank_load[cylinder] = unburned_at[1] && stage_sub[1] == 3'd0 && stage_cylinder[1] == 3'(cylinder);
      pressure_load[cylinder] = (host_pressure_write && host_cylinder == 3'(cylinder)) || (write_at[16] && stage_zone[16] && stage_cylinder[16] == 3'(cylinder));
      change_load[cylinder] = run_start || (write_at[16] && stage_zone[16] && stage_cylinder[16] == 3'(cylinder));
      torque_load[cylinder] = unburned_at[13] && stage_cylinder[13] == 3'(cylinder);
    end
  end

  assign bank_taken = bank_load[7];

  for (genvar cylinder = 0; cylinder < 8; cylinder++) begin : g_cylinder
    logic [17:0] fraction_register;
    logic [23:0] heat_register;
    logic [17:0] unburned_register;
    logic [17:0] burned_register;
    logic [17:0] step_register;
    logic [15:0] start_weight_register;
    logic [15:0] end_weight_register;
    logic [17:0] coefficient_register;
    logic [17:0] ratio_register;
    logic [31:0] pressure_register;
    logic [23:0] change_register;
    logic [23:0] torque_register;

    cte_clock_gate u_bank_gate (
      .clk(clk),
      .enable(bank_load[cylinder]),
      .test_enable(scan_en),
      .gated_clk(bank_clk[cylinder])
    );

    cte_clock_gate u_pressure_gate (
      .clk(clk),
      .enable(pressure_load[cylinder]),
      .test_enable(scan_en),
      .gated_clk(pressure_clk[cylinder])
    );

    cte_clock_gate u_change_gate (
      .clk(clk),
      .enable(change_load[cylinder]),
      .test_enable(scan_en),
      .gated_clk(change_clk[cylinder])
    );

    cte_clock_gate u_torque_gate (
      .clk(clk),
      .enable(torque_load[cylinder]),
      .test_enable(scan_en),
      .gated_clk(torque_clk[cylinder])
    );

    always_ff @(posedge bank_clk[cylinder]) begin
      fraction_register <= next_burn_fraction[cylinder];
      heat_register <= next_burn_heat[cylinder];
      unburned_register <= next_unburned_gas[cylinder];
      burned_register <= next_burned_gas[cylinder];
      step_register <= next_mass_step[cylinder];
      start_weight_register <= next_start_weight[cylinder];
      end_weight_register <= next_end_weight[cylinder];
      coefficient_register <= next_wall_coefficient[cylinder];
      ratio_register <= next_gas_ratio[cylinder];
    end

    // Reset the pressure as a register, and let a register write win over the loop, which only meet while running
    always_ff @(posedge pressure_clk[cylinder] or negedge rst_n) begin
      if (!rst_n) begin
        pressure_register <= 32'd0;
      end else begin
        pressure_register <= (host_pressure_write && host_cylinder == 3'(cylinder)) ? host_pressure : pressure_next;
      end
    end

    always_ff @(posedge change_clk[cylinder]) begin
      change_register <= run_start ? 24'd0 : change_next;
    end

    always_ff @(posedge torque_clk[cylinder]) begin
      torque_register <= torque_next;
    end

    assign burn_fraction[cylinder] = fraction_register;
    assign burn_heat[cylinder] = heat_register;
    assign unburned_gas[cylinder] = unburned_register;
    assign burned_gas[cylinder] = burned_register;
    assign mass_step[cylinder] = step_register;
    assign start_weight[cylinder] = start_weight_register;
    assign end_weight[cylinder] = end_weight_register;
    assign wall_coefficient[cylinder] = coefficient_register;
    assign gas_ratio[cylinder] = ratio_register;
    assign pressure[cylinder] = pressure_register;
    assign pressure_change[cylinder] = change_register;
    assign torque[cylinder] = torque_register;
  end

  assign host_pressure_read = pressure[host_cylinder];

  // Hand the start-of-step pressure to the wall-heat unit
  assign capture_pressure_valid = unburned_at[2] && stage_sub[2] == 3'd0;
  assign capture_pressure_cylinder = stage_cylinder[2];
  assign capture_pressure = pressure[stage_cylinder[2]];

  // Forward a value written on the edge that selects it: the bank of a sub-step-0 item, the previous
  // sub-step's pressure change and a register write of the pressure. Every other selection comes at least
  // three edges after the loop writes that cylinder's bank or pressure, because its slots are 16 cycles apart.
  assign ratio_ahead = (unburned_at[1] && stage_sub[1] == 3'd0) ? next_gas_ratio[stage_cylinder[1]] : gas_ratio[stage_cylinder[1]];
  assign pressure_ahead = (host_pressure_write && host_cylinder == stage_cylinder[10]) ? host_pressure : pressure[stage_cylinder[10]];

  always_comb begin
    change_ahead = pressure_change[stage_cylinder[1]];
    if (run_start) begin
      change_ahead = 24'sd0;
    end else if (write_at[16] && stage_zone[16] && stage_cylinder[16] == stage_cylinder[1]) begin
      change_ahead = change_next;
    end
  end

  // Select each cylinder's operands one stage before its product
  always_ff @(posedge gated_clk) begin
    ratio_selected <= ratio_ahead;
    change_selected <= change_ahead;
    pressure_selected <= pressure_ahead;
    coefficient_selected <= wall_coefficient[stage_cylinder[4]];
    heat_selected <= stage_zone[6] ? $signed(burn_heat[stage_cylinder[6]]) : 24'sd0;
    fraction_selected <= burn_fraction[stage_cylinder[8]];
    step_selected <= mass_step[stage_cylinder[8]];
    gas_base <= stage_zone[9] ? burned_gas[stage_cylinder[9]] : unburned_gas[stage_cylinder[9]];
    gas_move <= 18'(gas_span >> 4);
    gas_burned <= stage_zone[9];
    gas_selected <= gas_sum < 20'sd0 ? 18'd0 : (gas_sum > 20'sd262143 ? 18'h3FFFF : gas_sum[17:0]);
    weight_selected <= stage_sub[12] == 3'd0 ? start_weight[stage_cylinder[12]] : end_weight[stage_cylinder[12]];
  end

  // Move the zone gas to the middle of its sub-step, since the burned zone grows through the step
  assign gas_span = 22'(step_selected) * 22'({stage_sub[9], 1'b1});
  assign gas_sum = gas_burned ? $signed({2'b00, gas_base}) + $signed({2'b00, gas_move}) : $signed({2'b00, gas_base}) - $signed({2'b00, gas_move});

  // Multiply pressure change by R/p, and pressure by the volume step
  always_comb begin
    if (unburned_at[2]) begin
      work_multiplicand = 25'(change_selected);
      work_multiplier = $signed({1'b0, ratio_selected});
    end else begin
      work_multiplicand = $signed({1'b0, pressure_selected[31:8]});
      work_multiplier = 19'(volume_step);
    end
  end

  cte_carry_save #(
    .MULTIPLICAND_BITS(25),
    .MULTIPLIER_BITS(19),
    .PRODUCT_BITS(42)
  ) u_work_product (
    .wide_factor(work_multiplicand),
    .narrow_factor(work_multiplier),
    .addend('0),
    .sum(work_rows[0]),
    .carry(work_rows[1])
  );

  always_ff @(posedge gated_clk) begin
    work_product <= work_rows;
  end

  assign work_sum = $signed(work_product[0] + work_product[1]);

  always_ff @(posedge gated_clk) begin
    if (unburned_at[3]) begin
      if ((work_sum >>> 15) > 42'sd131071) begin
        pressure_work <= 18'sd131071;
      end else if ((work_sum >>> 15) < -42'sd131072) begin
        pressure_work <= -18'sd131072;
      end else begin
        pressure_work <= 18'(work_sum >>> 15);
      end
    end
    if (unburned_at[12]) begin
      volume_work <= work_sum;
    end
  end

  // Select the zone word and start the compression and wall terms
  assign zone_temperature = stage_zone[4] ? burned_word[31:0] : unburned_word[31:0];
  assign word_top = zone_temperature[31:8];
  assign wall_offset = $signed({1'b0, word_top}) - $signed({1'b0, wall_temperature});

  cte_carry_save #(
    .MULTIPLICAND_BITS(25),
    .MULTIPLIER_BITS(19),
    .PRODUCT_BITS(42)
  ) u_compression_product (
    .wide_factor($signed({1'b0, word_top})),
    .narrow_factor(19'(pressure_work)),
    .addend('0),
    .sum(compression_rows[0]),
    .carry(compression_rows[1])
  );

  always_ff @(posedge gated_clk) begin
    temperature[5] <= zone_temperature;
    wall_difference <= 24'(wall_offset >>> 1);
    compression_product <= compression_rows;
  end

  // Finish the compression term and multiply the wall coefficient
  assign compression_sum = $signed(compression_product[0] + compression_product[1]);

  cte_carry_save #(
    .MULTIPLICAND_BITS(25),
    .MULTIPLIER_BITS(19),
    .PRODUCT_BITS(42)
  ) u_wall_product (
    .wide_factor(25'(wall_difference)),
    .narrow_factor($signed({1'b0, coefficient_selected})),
    .addend('0),
    .sum(wall_rows[0]),
    .carry(wall_rows[1])
  );

  always_ff @(posedge gated_clk) begin
    compression_term <= 23'(compression_sum >>> 19);
    wall_product <= wall_rows;
  end

  assign wall_sum = $signed(wall_product[0] + wall_product[1]);

  always_ff @(posedge gated_clk) begin
    compression_held <= compression_term;
    wall_term <= 21'(wall_sum >>> 21);
  end

  // Sum the zone heat, with the burn heat in the burned zone
  assign zone_sum = 26'(compression_held) - 26'(wall_term) + 26'(heat_selected);

  always_ff @(posedge gated_clk) begin
    zone_heat <= saturate_24(45'(zone_sum));
    zone_heat_held <= zone_heat;
  end

  // Keep the temperature words until the new temperatures are formed
  always_ff @(posedge gated_clk) begin
    for (int index = 6; index <= 11; index++) begin
      temperature[index] <= temperature[index - 1];
    end
    temperature_top[12] <= temperature[11][31:8];
    temperature_top[13] <= temperature_top[12];
  end

  // Take the zone difference for mixing with the unburned word one stage ahead
  assign mixing_span = $signed({1'b0, temperature[9][31:8]}) - $signed({1'b0, temperature[8][31:8]});

  always_ff @(posedge gated_clk) begin
    if (burned_at[8]) begin
      mixing_difference <= 24'(mixing_span >>> 1);
    end
  end

  // Multiply the zone heat by 1/cp
  cte_carry_save #(
    .MULTIPLICAND_BITS(25),
    .MULTIPLIER_BITS(19),
    .PRODUCT_BITS(42)
  ) u_heat_product (
    .wide_factor(25'(zone_heat_held)),
    .narrow_factor($signed({1'b0, inverse_heat_capacity})),
    .addend('0),
    .sum(heat_rows[0]),
    .carry(heat_rows[1])
  );

  always_ff @(posedge gated_clk) begin
    heat_product <= heat_rows;
  end

  always_ff @(posedge gated_clk) begin
    temperature_step <= 27'($signed(heat_product[0] + heat_product[1]) >>> 15);
  end

  // Multiply the burn fraction by the zone difference, and the net energy by 1/V
  always_comb begin
    if (burned_at[9]) begin
      mix_multiplicand = mixing_difference;
      mix_multiplier = fraction_selected;
    end else begin
      mix_multiplicand = energy_sum;
      mix_multiplier = inverse_volume;
    end
  end

  cte_carry_save #(
    .MULTIPLICAND_BITS(25),
    .MULTIPLIER_BITS(19),
    .PRODUCT_BITS(42)
  ) u_mix_product (
    .wide_factor(25'(mix_multiplicand)),
    .narrow_factor($signed({1'b0, mix_multiplier})),
    .addend('0),
    .sum(mix_rows[0]),
    .carry(mix_rows[1])
  );

  always_ff @(posedge gated_clk) begin
    mix_product <= mix_rows;
  end

  assign mix_sum = $signed(mix_product[0] + mix_product[1]);

  always_ff @(posedge gated_clk) begin
    if (burned_at[10]) begin
      mixing_term <= 33'(mix_sum >>> 9);
    end
    if (burned_at[15]) begin
      pressure_step <= 28'(mix_sum >>> 14);
    end
  end

  // Form the new temperature, or pass the start word through when inactive
  assign temperature_sum = $signed({2'b00, temperature[11]}) + 34'(temperature_step) + (stage_zone[11] ? 34'(mixing_term) : 34'sd0);
  assign pressure_temperature_step = saturate_24(45'(temperature_step >>> 2));

  // Multiply the temperature step by the zone gas
  cte_carry_save #(
    .MULTIPLICAND_BITS(25),
    .MULTIPLIER_BITS(19),
    .PRODUCT_BITS(42)
  ) u_gas_product (
    .wide_factor(25'(pressure_temperature_step)),
    .narrow_factor($signed({1'b0, gas_selected})),
    .addend('0),
    .sum(gas_rows[0]),
    .carry(gas_rows[1])
  );

  // Register the new temperature and the gas product
  always_ff @(posedge gated_clk) begin
    if (!stage_active[11]) begin
      new_temperature <= temperature[11];
    end else if (temperature_sum < 34'sd0) begin
      new_temperature <= 32'd0;
    end else if (temperature_sum[33:32] != 2'b00) begin
      new_temperature <= 32'hFFFF_FFFF;
    end else begin
      new_temperature <= temperature_sum[31:0];
    end
    gas_product <= gas_rows;
  end

  always_ff @(posedge gated_clk) begin
    zone_work <= $signed(gas_product[0] + gas_product[1]);
    new_temperature_top <= new_temperature[31:8];
  end

  // Subtract the volume work from the unburned zone's work and add the torque
  assign torque_step = 25'(volume_work >>> 21);
  assign torque_next = (stage_sub[13] == 3'd0 ? 24'd0 : torque[stage_cylinder[13]]) + (stage_active[13] ? 24'(torque_step) : 24'd0);

  always_ff @(posedge gated_clk) begin
    if (unburned_at[13]) begin
      work_partial <= 44'(zone_work) - 44'(volume_work >>> 2);
    end
  end

  // Take the mean temperature of the new zone words, or of the start-of-step words on the first sub-step
  assign mean_upper = stage_sub[12] == 3'd0 ? temperature_top[12] : new_temperature[31:8];
  assign mean_lower = stage_sub[12] == 3'd0 ? temperature_top[13] : new_temperature_top;
  assign mean_span = $signed({1'b0, mean_upper}) - $signed({1'b0, mean_lower});

  always_ff @(posedge gated_clk) begin
    if (burned_at[12]) begin
      mean_difference <= 24'(mean_span >>> 1);
      mean_base <= mean_lower;
    end
  end

  // Sum the zone work into the energy term and weight the mean temperature
  assign energy_total = 45'(work_partial) + 45'(zone_work);

  cte_carry_save #(
    .MULTIPLICAND_BITS(25),
    .MULTIPLIER_BITS(19),
    .PRODUCT_BITS(42)
  ) u_mean_product (
    .wide_factor(25'(mean_difference)),
    .narrow_factor($signed({3'b000, weight_selected})),
    .addend({3'b000, mean_base, 15'd0}),
    .sum(mean_rows[0]),
    .carry(mean_rows[1])
  );

  always_ff @(posedge gated_clk) begin
    if (burned_at[13]) begin
      energy_sum <= saturate_24(energy_total >>> 20);
    end
    mean_product <= mean_rows;
  end

  assign mean_total = $signed(mean_product[0] + mean_product[1]) >>> 15;

  always_ff @(posedge gated_clk) begin
    if (burned_at[14]) begin
      if (mean_total < 42'sd0) begin
        mean_temperature <= 24'd0;
      end else if (mean_total > 42'sd16777215) begin
        mean_temperature <= 24'hFFFFFF;
      end else begin
        mean_temperature <= mean_total[23:0];
      end
    end
  end

  // Hand the start-of-step mean temperature to the wall-heat unit
  assign capture_temperature_valid = burned_at[15] && stage_sub[15] == 3'd0;
  assign capture_temperature_cylinder = stage_cylinder[15];
  assign capture_temperature = mean_temperature;

  // Select the cylinder's pressure and torque a stage ahead of their update
  always_ff @(posedge gated_clk) begin
    if (burned_at[15]) begin
      pressure_held <= pressure[stage_cylinder[15]];
      torque_held <= torque[stage_cylinder[15]];
    end
  end

  // Advance the pressure, or restart it when the cylinder is inactive
  assign pressure_total = $signed({2'b00, pressure_held}) + 34'(pressure_step);
  assign change_next = stage_active[16] ? saturate_24(45'(pressure_step)) : 24'sd0;

  always_comb begin
    if (!stage_active[16]) begin
      pressure_next = start_pressure;
    end else if (pressure_total < 34'sd0) begin
      pressure_next = 32'd0;
    end else if (pressure_total[32]) begin
      pressure_next = 32'hFFFF_FFFF;
    end else begin
      pressure_next = pressure_total[31:0];
    end
  end

  // Assemble the result after the eighth sub-step
  assign result_load = write_at[16] && stage_zone[16] && stage_sub[16] == 3'd7;

  always_ff @(posedge gated_clk) begin
    result_word <= {1'(LANE_ID), stage_cylinder[16], pressure_next[31:12], mean_temperature[23:8], torque_held};
  end

endmodule
