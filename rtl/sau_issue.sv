// Issue stage: pack groups, atomic lanes and FLUSH

module sau_issue #(
  parameter int LANES = 4,
  parameter int DEPTH = 12,
  parameter int PORTS = 3
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    load,
  input  logic [LANES-1:0]        load_live,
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
  input  logic [3:0][4:0]         queue_count,
  input  logic [3:0]              queue_pop,
  input  logic                    fifo_busy,
  input  logic                    collector_room,
  input  logic [2:0]              collector_entry,
  output logic                    done,
  output logic                    send,
  output logic [LANES-1:0]        send_lane,
  output logic [1:0]              send_size,
  output logic [LANES-1:0][1:0]   send_word,
  output logic [LANES-1:0]        send_leader,
  output logic [LANES-1:0][27:0]  send_key,
  output logic [LANES-1:0][3:0]   send_mask,
  output logic [LANES-1:0][2:0]   rank,
  output logic [3:0][1:0]         claim,
  output logic [LANES-1:0]        atomic_go,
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
  logic [LANES-1:0] candidate;
  logic [LANES-1:0] go;
  logic [3:0][1:0]  need;

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      candidate[s] = pending[s] && (leader[s] || !is_store);
    end
    for (int s = 0; s < LANES; s++) begin
      rank[s] = 3'd0;
      for (int t = 0; t < s; t++) begin
        rank[s] = rank[s] + 3'(candidate[t] && (bank[t] == bank[s]));
      end
      go[s] = candidate[s] && (rank[s] < 3'(PORTS));
    end
    for (int b = 0; b < 4; b++) begin
      need[b] = 2'd0;
      for (int s = 0; s < LANES; s++) begin
        need[b] = need[b] + 2'(go[s] && (bank[s] == 2'(b)));
      end
    end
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
        if (6'(queue_count[b]) + 6'(need[b]) > 6'(DEPTH + 1)) room = 1'b0;
      end else begin
        if (6'(queue_count[b]) + 6'(need[b]) > 6'(DEPTH)) room = 1'b0;
        if (queue_count[b] == 5'(DEPTH)) flush_room = 1'b0;
      end
    end
  end

  // Send a store group into the pack
  logic [LANES-1:0] slot_sent;

  always_comb begin
    send = valid && is_store && (|go) && room;
    for (int s = 0; s < LANES; s++) begin
      slot_sent[s] = 1'b0;
      for (int t = 0; t <= s; t++) begin
        if (member[s] == 3'(t)) slot_sent[s] = pending[s] && go[t];
      end
      send_lane[s] = send && slot_sent[s] && !kill[s];
    end
  end

  // Issue atomic lanes once every older store has left the pack; FLUSH also waits for that
  logic atomic_issue;

  assign atomic_issue = valid && is_atomic && !fifo_busy && (allocated || collector_room) && room;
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

  // Allocate the collector entry in request order, at the first group of an atomic
  assign allocate = (atomic_issue && !allocated) || flush_go;
  assign allocate_tag = tag;
  assign allocate_mask = is_flush ? 8'd0 : live;
  assign allocate_flush = is_flush;

  // Claim queue entries: a store at the pack input, an atomic or FLUSH at the insert
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      claim[b] = (send || atomic_issue) ? need[b] : 2'(flush_go);
    end
  end

  // Describe the sent group for the merge beside the pack
  always_comb begin
    send_size = (format == 4'd1) ? 2'd2 : (format == 4'd2) ? 2'd1 : 2'd0;
    for (int s = 0; s < LANES; s++) begin
      send_word[s] = address[s][1:0];
      send_leader[s] = send && go[s];
      send_key[s] = address[s][29:2];
      send_mask[s] = 4'd0;
    end
    for (int s = 0; s < LANES; s++) begin
      for (int t = 0; t < LANES; t++) begin
        if (slot_sent[t] && (member[t] == 3'(s))) begin
          case (send_size)
            2'd2: send_mask[s] = 4'b1111;
            2'd1: send_mask[s] = send_mask[s] | (address[t][1] ? 4'b1100 : 4'b0011);
            default: send_mask[s] = send_mask[s] | (4'b0001 << address[t][1:0]);
          endcase
        end
      end
    end
  end

  // Describe the atomic lanes for the bank queues
  always_comb begin
    atomic_entry = allocated ? entry : collector_entry;
    for (int s = 0; s < LANES; s++) begin
      atomic_go[s] = atomic_issue && go[s];
      atomic_lane[s] = upper ? 3'(LANES + s) : 3'(s);
    end
  end

endmodule
