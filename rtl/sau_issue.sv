// Issue stage: pack groups, atomic lanes and FLUSH

module sau_issue #(
  parameter int LANES = 4,
  parameter int PORTS = 3
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    load,
  input  logic [LANES-1:0]        load_live,
  input  logic [LANES-1:0][2:0]   load_rank,
  input  logic                    load_first,
  input  logic                    valid,
  input  logic                    upper,
  input  logic [3:0]              op,
  input  logic [9:0]              tag,
  input  logic [3:0]              format,
  input  logic [7:0]              live,
  input  logic [LANES-1:0][29:0]  address,
  input  logic [LANES-1:0][1:0]   bank,
  input  logic [LANES-1:0]        leader,
  input  logic [LANES-1:0][2:0]   member,
  input  logic [LANES-1:0]        kill,
  input  logic [3:0][4:0]         queue_space,
  input  logic [3:0]              queue_pop,
  input  logic                    fifo_busy,
  input  logic                    collector_room,
  input  logic [2:0]              collector_entry,
  output logic                    done,
  output logic                    send,
  output logic                    pack_send,
  output logic [LANES-1:0]        pack_lane,
  output logic [LANES-1:0]        send_lane,
  output logic [1:0]              send_size,
  output logic [LANES-1:0][1:0]   send_word,
  output logic [LANES-1:0]        send_leader,
  output logic [LANES-1:0][27:0]  send_key,
  output logic [LANES-1:0][3:0]   send_mask,
  output logic [LANES-1:0][2:0]   rank,
  output logic [3:0][1:0]         claim,
  output logic [3:0][1:0]         insert,
  output logic [LANES-1:0]        atomic_go,
  output logic [LANES-1:0][2:0]   atomic_rank,
  output logic                    atomic_issue,
  output logic [LANES-1:0][2:0]   atomic_lane,
  output logic [2:0]              atomic_entry,
  output logic                    flush_go,
  output logic                    allocate,
  output logic [9:0]              allocate_tag,
  output logic [7:0]              allocate_mask,
  output logic                    allocate_flush
);

  logic is_store;
  logic is_flush;
  logic is_atomic;

  assign is_store = (op == 4'd0);
  assign is_flush = (op == 4'd2);
  assign is_atomic = (op >= 4'd3);

  // Track the slots still to issue, and the collector entry of the request
  logic [LANES-1:0] pending;
  logic [LANES-1:0] pending_next;
  logic             allocated;
  logic [2:0]       entry;

  // Rank each entry among the earlier entries of its bank, and take as many as the queue has ports
  // The count a bank needs is taken straight from the candidates, so that the room check does not wait for the
  // ranks. An atomic's ranks come registered from the address stage and drop by the port count when a group is
  // issued in parts, which keeps them off the path into the queues.
  logic [LANES-1:0]      candidate;
  logic [LANES-1:0]      go;
  logic [3:0][1:0]       need;

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      candidate[s] = pending[s] && (leader[s] || !is_store);
    end
    for (int s = 0; s < LANES; s++) begin
      rank[s] = 3'd0;
      for (int t = 0; t < LANES; t++) begin
        if (t < s) rank[s] = rank[s] + 3'(candidate[t] && (bank[t] == bank[s]));
      end
      go[s] = candidate[s] && ((is_store ? rank[s] : atomic_rank[s]) < 3'(PORTS));
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_need
    logic [LANES-1:0] in_bank;
    logic [2:0]       wanted;

    always_comb begin
      wanted = 3'd0;
      for (int s = 0; s < LANES; s++) begin
        in_bank[s] = candidate[s] && (bank[s] == 2'(b));
        wanted = wanted + 3'(in_bank[s]);
      end
    end

    assign need[b] = (wanted > 3'(PORTS)) ? 2'(PORTS) : 2'(wanted);
  end

  // Check the room in every bank queue, counting entries still in the pack
  // The entry that a bank takes at this edge counts as free. The bank's ready arrives late, so it only selects
  // between the two results.
  logic room;
  logic flush_room;

  always_comb begin
    room = 1'b1;
    flush_room = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (queue_pop[b]) begin
        if (5'(need[b]) > queue_space[b] + 5'd1) room = 1'b0;
      end else begin
        if (5'(need[b]) > queue_space[b]) room = 1'b0;
        if (queue_space[b] == 5'd0) flush_room = 1'b0;
      end
    end
  end

  // Send a store group into the pack
  logic [LANES-1:0] slot_sent;

  always_comb begin
    send = valid && is_store && (|candidate) && room;
    for (int s = 0; s < LANES; s++) begin
      slot_sent[s] = 1'b0;
      for (int t = 0; t < LANES; t++) begin
        if (member[s] == 3'(t)) slot_sent[s] = pending[s] && go[t];
      end
      send_lane[s] = send && slot_sent[s] && !kill[s];
    end
  end

  // Offer a store group to the pack in every cycle it waits here
  // The pack's inputs must settle early, so they do not wait for the room check. A group the check holds back
  // passes the pack unused, because the merge takes only groups recorded in the texel FIFO.
  assign pack_send = valid && is_store;

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      pack_lane[s] = pending[s] && !kill[s];
    end
  end

  // Issue atomic lanes once every older store has left the pack; FLUSH also waits for that
  logic atomic_ready;

  assign atomic_ready = valid && is_atomic && !fifo_busy;
  assign atomic_issue = atomic_ready && (allocated || collector_room) && room;
  assign flush_go = valid && is_flush && !fifo_busy && collector_room && flush_room;

  // Clear the slots that leave
  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      pending_next[s] = pending[s] && !((send && slot_sent[s]) || (atomic_issue && go[s]));
    end
  end

  assign done = valid && (((is_store || atomic_issue) && (pending_next == '0)) || flush_go);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= '0;
      allocated <= 1'b0;
    end else begin
      pending <= load ? load_live : pending_next;
      allocated <= (load && load_first) ? 1'b0 : (allocated || atomic_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (atomic_issue && !allocated) begin
      entry <= collector_entry;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < LANES; s++) begin
      if (load)
        atomic_rank[s] <= load_rank[s];
      else if (atomic_issue && (atomic_rank[s] >= 3'(PORTS)))
        atomic_rank[s] <= atomic_rank[s] - 3'(PORTS);
    end
  end

  // Allocate the collector entry in request order, at the first group of an atomic
  assign allocate = (atomic_issue && !allocated) || flush_go;
  assign allocate_tag = tag;
  assign allocate_mask = is_flush ? 8'd0 : live;
  assign allocate_flush = is_flush;

  // Claim queue entries: a store at the pack input, an atomic or FLUSH at the insert
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      claim[b] = (send || atomic_issue) ? need[b] : 2'(flush_go);
      insert[b] = atomic_issue ? need[b] : 2'(flush_go);
    end
  end

  // Describe the sent group for the merge beside the pack
  logic [LANES-1:0][3:0] covered;

  assign send_size = (format == 4'd1) ? 2'd2 : (format == 4'd2) ? 2'd1 : 2'd0;

  for (genvar s = 0; s < LANES; s++) begin : g_describe
    logic [29:0] slot_address;

    assign slot_address = address[s];
    assign send_word[s] = slot_address[1:0];
    assign send_key[s] = slot_address[29:2];
    assign send_leader[s] = send && go[s];

    // Find the words of the half line that the texel covers
    always_comb begin
      case (send_size)
        2'd2: covered[s] = 4'b1111;
        2'd1: covered[s] = slot_address[1] ? 4'b1100 : 4'b0011;
        default: covered[s] = 4'b0001 << slot_address[1:0];
      endcase
    end
  end

  // Join the words of every texel sent with an entry into the entry's mask
  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      send_mask[s] = 4'd0;
      for (int t = 0; t < LANES; t++) begin
        if (slot_sent[t] && (member[t] == 3'(s))) send_mask[s] = send_mask[s] | covered[t];
      end
    end
  end

  // Describe the atomic lanes for the bank queues, before the room check decides whether they issue
  always_comb begin
    atomic_entry = allocated ? entry : collector_entry;
    for (int s = 0; s < LANES; s++) begin
      atomic_go[s] = atomic_ready && pending[s] && (atomic_rank[s] < 3'(PORTS));
      atomic_lane[s] = upper ? 3'(LANES + s) : 3'(s);
    end
  end

endmodule
