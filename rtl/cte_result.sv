// Result FIFO and output stage

// Kept as a unit in synthesis, for the area count per unit
(* keep_hierarchy *)
module cte_result
  import cte_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][63:0] lane_data,

  output logic                   result_valid,
  input  logic                   result_ready,
  output logic [63:0]            result_data,

  output logic                   credit_return,
  output logic [31:0]            result_count
);

  localparam int POINTER_WIDTH = $clog2(RESULT_DEPTH);

  logic                     push;
  logic [63:0]              push_data;
  logic [POINTER_WIDTH:0]   write_pointer;
  logic [POINTER_WIDTH:0]   read_pointer;
  logic                     empty;
  logic                     full;
  logic [63:0]              entries [RESULT_DEPTH];
  logic [63:0]              head;
  logic                     load;
  logic                     pop;
  logic                     transfer;
  logic                     transferred;

  // Merge the lanes, at most one result per cycle
  always_comb begin
    push = 1'b0;
    push_data = lane_data[0];
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_valid[lane]) begin
        push = 1'b1;
        push_data = lane_data[lane];
      end
    end
  end

  assign empty = (write_pointer == read_pointer);
  assign full = (write_pointer == {~read_pointer[POINTER_WIDTH], read_pointer[POINTER_WIDTH-1:0]});

  // Store each entry behind its own clock gate
  for (genvar entry = 0; entry < RESULT_DEPTH; entry++) begin : storage
    logic        entry_clk;
    logic [63:0] word;

    cte_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && (write_pointer[POINTER_WIDTH-1:0] == POINTER_WIDTH'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign entries[entry] = word;
  end

  assign head = entries[read_pointer[POINTER_WIDTH-1:0]];

  // Load the output stage whenever it is empty or being taken
  assign load = result_ready || !result_valid;
  assign pop = load && !empty;
  assign transfer = result_valid && result_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (load) begin
      result_valid <= !empty;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_data <= '0;
    end else if (pop) begin
      result_data <= head;
    end
  end

  // Move the pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // Return the credit a cycle after the pop to keep the ready pin out of the credit adder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= pop;
    end
  end

  // Count transfers a cycle late to keep the ready pin out of the counter's carry chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transferred <= 1'b0;
    end else begin
      transferred <= transfer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_count <= '0;
    end else if (transferred) begin
      result_count <= result_count + 32'd1;
    end
  end

  // Check the credit scheme and the lane offset
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && full));
      assert ((lane_valid & (lane_valid - 1'b1)) == '0);
    end
  end

endmodule
