// Step sequencer

// Kept as a unit in synthesis, for the area count per unit
(* keep_hierarchy *)
module cte_sequencer
  import cte_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           crank_valid,
  output logic                           crank_ready,
  input  logic [31:0]                    crank_data,

  input  logic                           event_valid,
  output logic                           event_ready,
  input  logic [31:0]                    event_data,

  input  logic                           run,
  input  logic                           run_start,
  input  logic [12:0]                    start_angle,
  output logic                           busy,

  output logic                           slot_valid,
  output logic [2:0]                     slot_cyl,
  output logic [2:0]                     slot_sub,
  output logic                           slot_prime,
  output logic                           step_start,
  output logic [12:0]                    step_angle,
  output logic [15:0]                    step_rpm,
  output logic [12:0]                    engine_angle,

  output logic [CYLINDERS-1:0]           event_armed,
  output logic [CYLINDERS*13-1:0]        event_soc,
  output logic [CYLINDERS*12-1:0]        event_heat,
  input  logic [CYLINDERS-1:0]           event_start,
`ifdef CTE_DIESEL
  output logic [CYLINDERS-1:0]           pilot_armed,
  output logic [CYLINDERS*13-1:0]        pilot_soc,
  output logic [CYLINDERS*12-1:0]        pilot_heat,
  input  logic [CYLINDERS-1:0]           pilot_start,
`endif

  input  logic [LANES-1:0]               lane_busy,
  input  logic                           credit_return,

  output logic [31:0]                    step_count,
  output logic [31:0]                    event_count,
  output logic [31:0]                    pilot_count
);

  localparam logic [12:0] LAST_ANGLE = 13'(STEPS_PER_CYCLE - 1);
  localparam logic [4:0] CREDITS_MAX = 5'(RESULT_DEPTH);

  logic        phase;
  logic        step_active;
  logic [5:0]  slot_index;
  logic [5:0]  next_slot;
  logic        next_needs_credit;
  logic        credit_ok;
  logic        advance;
  logic        start;
  logic [4:0]  credits;
  logic [4:0]  credits_taken;
  logic [12:0] next_angle;
  logic [12:0] first_angle;
  logic        primed;
  logic        step_taken;

  logic        crank_load;
  logic        crank_full;
  logic        crank_full_next;
  logic [15:0] crank_rpm;

  logic        event_load;
  logic        event_full;
  logic        event_full_next;
  logic        event_accepted;
  logic [3:0]  event_cyl;
  logic        event_pilot;
  logic [12:0] event_angle;
  logic [11:0] event_energy;
  logic        apply;
`ifdef CTE_DIESEL
  logic        pilot_apply;
`endif

  // Alternate phases, unburned phase while low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Decide on the burned phase for the next unburned phase
  assign next_slot = slot_index + 6'd1;
  assign next_needs_credit = (next_slot[5:3] == 3'(SUB_STEPS - 1));
  assign credit_ok = !next_needs_credit || slot_prime || (credits >= 5'd2);
  assign advance = phase && step_active && credit_ok;
  assign start = phase && !step_active && run && !run_start && crank_full;

  // Issue slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_active <= 1'b0;
      slot_index <= '0;
      slot_valid <= 1'b0;
      step_start <= 1'b0;
    end else begin
      slot_valid <= advance || start;
      step_start <= start;
      if (start) begin
        step_active <= 1'b1;
        slot_index <= '0;
      end else if (advance) begin
        slot_index <= next_slot;
        if (next_slot == 6'd63) begin
          step_active <= 1'b0;
        end
      end
    end
  end

  assign slot_cyl = slot_index[2:0];
  assign slot_sub = slot_index[5:3];

  // Take two credits per eighth sub-step slot, return one per pop
  assign credits_taken = (advance && next_needs_credit && !slot_prime) ? 5'd2 : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDITS_MAX;
    end else begin
      credits <= credits - credits_taken + {4'd0, credit_return};
    end
  end

  // Reduce the start angle into one engine cycle
  assign first_angle = (start_angle > LAST_ANGLE) ? start_angle - 13'(STEPS_PER_CYCLE) : start_angle;

  // Run one step ahead of the first step of a run that writes nothing back, so that the first step
  // finds its per-step values. It takes the first crank word's speed but leaves the word in place.
  assign step_taken = start && primed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
      slot_prime <= 1'b0;
    end else if (run_start) begin
      primed <= 1'b0;
    end else if (start) begin
      primed <= 1'b1;
      slot_prime <= !primed;
    end
  end

  // Advance the engine angle per step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_angle <= '0;
      step_angle <= '0;
      step_rpm <= '0;
      step_count <= '0;
      engine_angle <= '0;
    end else if (run_start) begin
      next_angle <= first_angle;
      engine_angle <= first_angle;
      step_count <= '0;
    end else if (start) begin
      step_rpm <= crank_rpm;
      if (!primed) begin
        step_angle <= (next_angle == 13'd0) ? LAST_ANGLE : next_angle - 13'd1;
      end else begin
        step_angle <= next_angle;
        engine_angle <= next_angle;
        step_count <= step_count + 32'd1;
        if (next_angle >= LAST_ANGLE) begin
          next_angle <= '0;
        end else begin
          next_angle <= next_angle + 13'd1;
        end
      end
    end
  end

  // Capture crank words
  assign crank_load = crank_valid && crank_ready;
  assign crank_full_next = crank_load || (crank_full && !step_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crank_full <= 1'b0;
      crank_ready <= 1'b0;
    end else begin
      crank_full <= crank_full_next;
      crank_ready <= run && !crank_full_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crank_rpm <= '0;
    end else if (crank_load) begin
      crank_rpm <= crank_data[15:0];
    end
  end

  // Capture events
  assign event_load = event_valid && event_ready;
  assign event_full_next = event_load || (event_full && !start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_full <= 1'b0;
      event_ready <= 1'b0;
      event_accepted <= 1'b0;
    end else begin
      event_full <= event_full_next;
      event_ready <= !event_full_next && !crank_full_next;
      event_accepted <= event_load;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_cyl <= '0;
      event_pilot <= 1'b0;
      event_angle <= '0;
      event_energy <= '0;
    end else if (event_load) begin
      event_cyl <= event_data[31:28];
      event_pilot <= event_data[27];
      event_angle <= event_data[24:12];
      event_energy <= event_data[11:0];
    end
  end

  // Count events one cycle after acceptance, from the input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count <= '0;
      pilot_count <= '0;
    end else if (event_accepted) begin
      if (event_pilot) begin
        pilot_count <= pilot_count + 32'd1;
      end else begin
        event_count <= event_count + 32'd1;
      end
    end
  end

  // Apply a waiting main event at step start, drop a pilot event
  assign apply = start && event_full && !event_pilot;

  for (genvar n = 0; n < CYLINDERS; n++) begin : cylinders
    logic        event_clk;
    logic        ignited;
    logic [12:0] soc;
    logic [11:0] heat;

    // Set wins over the lane's clear, because a new event overwrites the armed one. A run start arms
    // the event again if its burn was started for a step that never ran, since the run start clears
    // the burn.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        event_armed[n] <= 1'b0;
      end else if (apply && (event_cyl == 4'(n))) begin
        event_armed[n] <= 1'b1;
      end else if (run_start && ignited) begin
        event_armed[n] <= 1'b1;
      end else if (event_start[n]) begin
        event_armed[n] <= 1'b0;
      end
    end

    // Hold the burn start until its step starts
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ignited <= 1'b0;
      end else if (start || run_start) begin
        ignited <= 1'b0;
      end else if (event_start[n]) begin
        ignited <= 1'b1;
      end
    end

    // Gate the event angle and energy on apply
    cte_clock_gate u_event_gate (
      .clk(clk),
      .enable(apply && (event_cyl == 4'(n))),
      .test_enable(scan_en),
      .gated_clk(event_clk)
    );

    always_ff @(posedge event_clk or negedge rst_n) begin
      if (!rst_n) begin
        soc <= '0;
        heat <= '0;
      end else begin
        soc <= event_angle;
        heat <= event_energy;
      end
    end

    assign event_soc[n*13 +: 13] = soc;
    assign event_heat[n*12 +: 12] = heat;
  end

`ifdef CTE_DIESEL
  // Apply a waiting pilot event to the second Wiebe function
  assign pilot_apply = start && event_full && event_pilot;

  for (genvar n = 0; n < CYLINDERS; n++) begin : pilot_cylinders
    logic        pilot_clk;
    logic        ignited2;
    logic [12:0] soc2;
    logic [11:0] heat2;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pilot_armed[n] <= 1'b0;
      end else if (pilot_apply && (event_cyl == 4'(n))) begin
        pilot_armed[n] <= 1'b1;
      end else if (run_start && ignited2) begin
        pilot_armed[n] <= 1'b1;
      end else if (pilot_start[n]) begin
        pilot_armed[n] <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ignited2 <= 1'b0;
      end else if (start || run_start) begin
        ignited2 <= 1'b0;
      end else if (pilot_start[n]) begin
        ignited2 <= 1'b1;
      end
    end

    cte_clock_gate u_pilot_gate (
      .clk(clk),
      .enable(pilot_apply && (event_cyl == 4'(n))),
      .test_enable(scan_en),
      .gated_clk(pilot_clk)
    );

    always_ff @(posedge pilot_clk or negedge rst_n) begin
      if (!rst_n) begin
        soc2 <= '0;
        heat2 <= '0;
      end else begin
        soc2 <= event_angle;
        heat2 <= event_energy;
      end
    end

    assign pilot_soc[n*13 +: 13] = soc2;
    assign pilot_heat[n*12 +: 12] = heat2;
  end
`endif

  // Hold busy from run to the last slot leaving the lanes
  assign busy = run || run_start || step_active || slot_valid || (|lane_busy);

  // Check the credit count
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (credits <= CREDITS_MAX);
    end
  end

endmodule
