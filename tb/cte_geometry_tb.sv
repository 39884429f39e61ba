// Geometry unit check: cte_geometry alone against the specification's
// interpolation of invV18 and dV18 (State loop), on random geometry words
// that include the ends of every field, so that the saturations, the sign of
// the half revolution and the row after 511 are all met. Slots enter every
// other cycle, as in a lane. The memory model returns a word two cycles
// after its address, as the lane's wrapper and macro do. Prints
// GEOMETRY PASS or GEOMETRY FAIL with the number of compared results.
module cte_geometry_tb;
  logic clk = 0;
  always #5 clk = ~clk;
  logic [13:0] stage = '0;
  logic [2:0] slot_sub;
  logic [12:0] step_angle;
  logic [7:0][12:0] zeros = '0;
  logic active_early, active, table_enable, table_claim;
  logic [8:0] table_addr, addr_q;
  logic [63:0] table_rdata, table_word;
  logic signed [17:0] volume_step;
  logic [17:0] inverse_volume;
  logic [63:0] mem [512];
  longint errors = 0, checks = 0;
  // Expected results of each slot, from the specification
  longint exp_inv [0:200000];
  longint exp_dv [0:200000];
  int slot = 0;

  cte_geometry dut (.clk(clk), .scan_en(1'b0), .pipeline_enable(1'b1), .unburned_stage(stage),
    .slot_cylinder(3'd0), .slot_sub(slot_sub), .step_angle(step_angle), .firing_offset(zeros),
    .valve_closing(zeros), .valve_opening(zeros), .active_early(active_early), .active(active),
    .table_enable(table_enable), .table_claim(table_claim), .table_addr(table_addr),
    .table_rdata(table_rdata), .table_word(table_word), .volume_step(volume_step),
    .inverse_volume(inverse_volume));

  always_ff @(posedge clk) begin
    if (table_enable) addr_q <= table_addr;
    table_rdata <= mem[addr_q];
  end

  function automatic longint field(input int kind, input int bits, input bit is_signed);
    longint lo, hi, r;
    lo = is_signed ? -(64'sd1 <<< (bits - 1)) : 0;
    hi = is_signed ? (64'sd1 <<< (bits - 1)) - 1 : (64'sd1 <<< bits) - 1;
    r = {$urandom, $urandom};
    case (kind % 8)
      0: return lo;
      1: return hi;
      2: return 0;
      3: return is_signed ? -1 : 1;
      4: return lo + (r & 255);
      5: return hi - (r & 255);
      default: return lo + (r & ((64'sd1 <<< bits) - 1));
    endcase
  endfunction

  function automatic void expect_slot(input int s, input int angle, input int sub);
    longint phi8, q, pos, row, fr9, nxt, base, slope, wr, wn, inv, inv18, dv;
    bit neg;
    phi8 = 8 * angle + sub;
    q = phi8 % 28800;
    neg = q >= 14400;
    if (neg) q = 28800 - q;
    pos = (q * 4660) >>> 8;
    row = pos >>> 9; fr9 = pos & 511;
    nxt = (row + 1) & 511;
    base = mem[row][63:40];
    slope = longint'($signed(mem[row][39:24]));
    inv = base + ((slope * fr9) >>> 5);
    inv18 = inv >>> 6;
    if (inv18 > 262143) inv18 = 262143;
    if (inv18 < 0) inv18 = 0;
    wr = longint'($signed(mem[row][23:0])) >>> 6;
    wn = longint'($signed(mem[nxt][23:0])) >>> 6;
    dv = wr + (((wn - wr) * fr9) >>> 9);
    if (neg) dv = -dv;
    if (dv > 131071) dv = 131071;
    if (dv < -131072) dv = -131072;
    exp_inv[s] = inv18;
    exp_dv[s] = dv;
  endfunction

  static int angles [0:200000];
  static int subs [0:200000];
  int nslots;
  initial begin
    nslots = 100000;
    for (int r = 0; r < 512; r++) begin
      mem[r] = {24'(field($urandom % 8, 24, 0)), 16'(field($urandom % 8, 16, 1)), 24'(field($urandom % 8, 24, 1))};
    end
    for (int s = 0; s < nslots; s++) begin
      angles[s] = $urandom % 7200;
      subs[s] = $urandom % 8;
      expect_slot(s, angles[s], subs[s]);
    end
    // A slot starts every other cycle
    for (int c = 0; c < 2 * nslots + 40; c++) begin
      @(negedge clk);
      // The integrator reads dV18 in stage 11 and invV18 in stage 14 of a slot
      if (c % 2 == 1 && c >= 11) begin
        automatic int s11 = (c - 11) / 2;
        if (s11 < nslots) begin
          checks++;
          if (longint'(volume_step) != exp_dv[s11]) begin
            errors++;
            if (errors < 10) $display("slot %0d dV %0d expected %0d", s11, volume_step, exp_dv[s11]);
          end
        end
      end
      if (c % 2 == 0 && c >= 14) begin
        automatic int s14 = (c - 14) / 2;
        if (s14 < nslots) begin
          checks++;
          if (longint'(inverse_volume) != exp_inv[s14]) begin
            errors++;
            if (errors < 10) $display("slot %0d invV %0d expected %0d", s14, inverse_volume, exp_inv[s14]);
          end
        end
      end
      // Stage 0 of a new slot on even cycles
      stage <= {stage[12:0], (c % 2 == 0) && (c / 2 < nslots)};
      if (c % 2 == 0 && c / 2 < nslots) begin
        step_angle <= 13'(angles[c / 2]);
        slot_sub <= 3'(subs[c / 2]);
      end
    end
    if (errors == 0 && checks == 2 * nslots) begin
      $display("GEOMETRY PASS: %0d results of %0d slots equal the specification's", checks, nslots);
    end else begin
      $display("GEOMETRY FAIL: %0d of %0d results differ", errors, checks);
    end
    $finish;
  end
endmodule
