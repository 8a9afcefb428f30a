// Bank queue

module sau_queue #(
  parameter int DEPTH = 16,
  parameter int PORTS = 3
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic [1:0]              claim,
  input  logic [1:0]              inserts,
  input  logic [PORTS-1:0]        in_valid,
  input  logic [PORTS-1:0][3:0]   in_op,
  input  logic [PORTS-1:0][29:0]  in_address,
  input  logic [PORTS-1:0][3:0]   in_mask,
  input  logic [PORTS-1:0][127:0] in_data,
  output logic [1:0]              tail_phase,
  output logic [4:0]              space,
  output logic                    open_next,
  output logic                    pop,
  output logic                    xb_valid,
  input  logic                    xb_ready,
  output logic [3:0]              xb_op,
  output logic [29:0]             xb_addr,
  output logic [255:0]            xb_data,
  output logic [31:0]             xb_mask,
  output logic [2:0]              xb_entry,
  output logic [2:0]              xb_lane
);

  // The oldest entry sits in an output register that drives the bank; the others wait in a body of DEPTH-1
  // entries, in which write port j only feeds the entries whose position is j modulo the port count. The body
  // must be a multiple of the port count, or the tail phase would lose step with the ports at the wrap.
  localparam int BODY = DEPTH - 1;
  localparam int WIDTH = 4 + 30 + 4 + 128;

  // Keep head and tail positions as one-hot pointers into the body
  // space counts the free entries, less those claimed for groups still in the pack.
  logic [BODY-1:0] head;
  logic [BODY-1:0] tail;
  logic [4:0]      held;
  logic [4:0]      held_next;
  logic [4:0]      space_next;
  logic [4:0]      space_popped;
  logic [BODY-1:0] head_moved;
  logic [BODY-1:0] tail_moved;
  logic            from_body;
  logic            any_insert;

  assign pop = xb_valid && xb_ready;
  assign held_next = held + 5'(inserts) - 5'(pop);
  assign space_popped = space + 5'(pop);
  assign space_next = space_popped - 5'(claim);
  assign head_moved = pop ? {head[BODY-2:0], head[BODY-1]} : head;

  // Tell the input whether two entries will be free after this edge; the late claim only selects
  always_comb begin
    case (claim)
      2'd0: open_next = (space_popped >= 5'd2);
      2'd1: open_next = (space_popped >= 5'd3);
      2'd2: open_next = (space_popped >= 5'd4);
      default: open_next = (space_popped >= 5'd5);
    endcase
  end

  always_comb begin
    tail_moved = tail;
    for (int k = 1; k <= PORTS; k++) begin
      if (inserts == 2'(k)) tail_moved = (tail << k) | (tail >> (BODY - k));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= BODY'(1);
      tail <= BODY'(1);
      tail_phase <= 2'd0;
      held <= 5'd0;
      space <= 5'(DEPTH);
      xb_valid <= 1'b0;
    end else begin
      head <= head_moved;
      tail <= tail_moved;
      tail_phase <= 2'((32'(tail_phase) + 32'(inserts)) % PORTS);
      held <= held_next;
      space <= space_next;
      xb_valid <= from_body || any_insert;
    end
  end

  // Write the entries from the ports
  logic [PORTS-1:0][WIDTH-1:0] port_record;
  logic [BODY-1:0][WIDTH-1:0]  entry_record;

  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      port_record[j] = {in_data[j], in_mask[j], in_address[j], in_op[j]};
    end
  end

  for (genvar e = 0; e < BODY; e++) begin : g_entry
    logic entry_load;
    logic entry_clk;
    logic [WIDTH-1:0] record;

    // Load when the entry lies within the ports' reach of the tail
    always_comb begin
      entry_load = 1'b0;
      for (int k = 0; k < PORTS; k++) begin
        if (tail[(e + BODY - k) % BODY]) entry_load = in_valid[e % PORTS];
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

  // Refill the output register with the next oldest entry
  // It comes from the body, or from the port of the tail's phase when it is written in this same cycle.
  logic                  refill;
  logic [WIDTH-1:0]      next_record;
  logic [WIDTH-1:0]      head_record;
  logic                  head_clk;

  assign any_insert = |in_valid;
  assign from_body = (held - 5'(pop)) != 5'd0;
  assign refill = (!xb_valid || xb_ready) && (from_body || any_insert);

  always_comb begin
    next_record = '0;
    for (int e = 0; e < BODY; e++) begin
      if (from_body && head_moved[e]) next_record = next_record | entry_record[e];
    end
    for (int j = 0; j < PORTS; j++) begin
      if (!from_body && (32'(tail_phase) == j)) next_record = next_record | port_record[j];
    end
  end

  sau_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (refill),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_record <= next_record;
  end

  // Drive the bank from the output register
  logic [127:0] head_data;
  logic [3:0]   head_mask;
  logic [29:0]  head_address;
  logic         line_write;
  logic         upper;
  logic [15:0]  byte_mask;

  assign {head_data, head_mask, head_address, xb_op} = head_record;
  assign line_write = (xb_op == 4'd0);
  assign upper = line_write && head_address[2];

  // Clear bits 4:2 of a line write's address, which hold the half for the queue only
  assign xb_addr = {head_address[29:3], line_write ? 3'd0 : head_address[2:0]};

  // Take an atomic's or FLUSH's collector entry and lane from above its operand and compare value
  assign xb_entry = head_data[66:64];
  assign xb_lane = head_data[69:67];

  // Drive the half-line data on both halves; the byte mask selects the half that is written
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      byte_mask[4 * w +: 4] = {4{head_mask[w]}};
    end
  end

  assign xb_data = {head_data, head_data};
  assign xb_mask = upper ? {byte_mask, 16'd0} : {16'd0, byte_mask};

endmodule
