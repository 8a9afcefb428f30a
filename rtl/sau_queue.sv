// Bank queue

module sau_queue #(
  parameter int DEPTH = 12,
  parameter int PORTS = 3
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic [1:0]            claim,
  input  logic [PORTS-1:0]      in_valid,
  input  logic [PORTS-1:0][3:0] in_op,
  input  logic [PORTS-1:0][29:0] in_address,
  input  logic [PORTS-1:0][3:0] in_mask,
  input  logic [PORTS-1:0][127:0] in_data,
  output logic [1:0]            tail_phase,
  output logic [4:0]            count,
  output logic [4:0]            count_next,
  output logic                  pop,
  output logic                  xb_valid,
  input  logic                  xb_ready,
  output logic [3:0]            xb_op,
  output logic [29:0]           xb_addr,
  output logic [255:0]          xb_data,
  output logic [31:0]           xb_mask,
  output logic [2:0]            xb_entry,
  output logic [2:0]            xb_lane
);

  localparam int WIDTH = 4 + 30 + 4 + 128;

  // Keep head and tail as one-hot pointers; count also holds entries claimed for groups still in the pack
  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] tail;
  logic [4:0]       held;
  logic [1:0]       inserts;
  logic [DEPTH-1:0] tail_moved;

  assign xb_valid = (held != 5'd0);
  assign pop = xb_valid && xb_ready;
  assign count_next = count + 5'(claim) - 5'(pop);

  always_comb begin
    inserts = 2'd0;
    for (int j = 0; j < PORTS; j++) begin
      inserts = inserts + 2'(in_valid[j]);
    end
    tail_moved = tail;
    for (int k = 1; k <= PORTS; k++) begin
      if (inserts == 2'(k)) tail_moved = (tail << k) | (tail >> (DEPTH - k));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      tail_phase <= 2'd0;
      held <= 5'd0;
      count <= 5'd0;
    end else begin
      head <= pop ? {head[DEPTH-2:0], head[DEPTH-1]} : head;
      tail <= tail_moved;
      tail_phase <= 2'((32'(tail_phase) + 32'(inserts)) % PORTS);
      held <= held + 5'(inserts) - 5'(pop);
      count <= count_next;
    end
  end

  // Write port j only feeds the entries whose position is j modulo the port count
  logic [PORTS-1:0][WIDTH-1:0] port_record;
  logic [DEPTH-1:0][WIDTH-1:0] entry_record;

  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      port_record[j] = {in_data[j], in_mask[j], in_address[j], in_op[j]};
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_load;
    logic entry_clk;
    logic [WIDTH-1:0] record;

    // Load when the entry lies within the ports' reach of the tail
    always_comb begin
      entry_load = 1'b0;
      for (int k = 0; k < PORTS; k++) begin
        if (tail[(e + DEPTH - k) % DEPTH]) entry_load = in_valid[e % PORTS];
      end
    end

    sau_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= port_record[e % PORTS];
    end

    assign entry_record[e] = record;
  end

  // Present the head entry
  logic [WIDTH-1:0] head_record;
  logic [127:0]     head_data;
  logic [3:0]       head_mask;
  logic [29:0]      head_address;
  logic             line_write;
  logic             upper;
  logic [15:0]      byte_mask;

  always_comb begin
    head_record = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_record = head_record | (head[e] ? entry_record[e] : '0);
    end
  end

  assign {head_data, head_mask, head_address, xb_op} = head_record;

  // Take an atomic's or FLUSH's collector entry and lane from above its operand and compare value
  assign xb_entry = head_data[66:64];
  assign xb_lane = head_data[69:67];
  assign line_write = (xb_op == 4'd0);
  assign upper = line_write && head_address[2];

  // Clear bits 4:2 of a line write's address, which hold the half for the queue only
  assign xb_addr = {head_address[29:3], line_write ? 3'd0 : head_address[2:0]};

  // Drive the half-line data on both halves; the byte mask selects the half that is written
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      byte_mask[4 * w +: 4] = {4{head_mask[w]}};
    end
  end

  assign xb_data = {head_data, head_data};
  assign xb_mask = upper ? {byte_mask, 16'd0} : {16'd0, byte_mask};

endmodule
