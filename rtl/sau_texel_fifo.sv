// Texel addresses beside the pack

module sau_texel_fifo #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    push,
  input  logic [LANES-1:0]        push_lane,
  input  logic [1:0]              push_size,
  input  logic [LANES-1:0][2:0]   push_member,
  input  logic [LANES-1:0][1:0]   push_word,
  input  logic [LANES-1:0]        push_leader,
  input  logic [LANES-1:0][27:0]  push_key,
  input  logic [LANES-1:0][1:0]   push_bank,
  input  logic [LANES-1:0][2:0]   push_rank,
  input  logic [LANES-1:0][3:0]   push_mask,
  input  logic [3:0][1:0]         push_need,
  output logic                    busy,
  output logic                    busy_next,
  output logic                    out_valid,
  output logic [LANES-1:0]        out_lane,
  output logic [1:0]              out_size,
  output logic [LANES-1:0][2:0]   out_member,
  output logic [LANES-1:0][1:0]   out_word,
  output logic [LANES-1:0]        out_leader,
  output logic [LANES-1:0][27:0]  out_key,
  output logic [LANES-1:0][1:0]   out_bank,
  output logic [LANES-1:0][2:0]   out_rank,
  output logic [LANES-1:0][3:0]   out_mask,
  output logic [3:0][1:0]         out_need
);

  // The pack returns a group exactly four cycles after it enters, so the group's addresses travel beside it
  // through four registers.
  localparam int STAGES = 4;
  localparam int WIDTH = 10 + LANES * (1 + 3 + 2 + 1 + 28 + 2 + 3 + 4);

  logic [WIDTH-1:0] push_record;

  always_comb begin
    push_record[1:0] = push_size;
    push_record[9:2] = push_need;
    for (int s = 0; s < LANES; s++) begin
      push_record[10 + 44 * s +: 44] = {push_lane[s], push_member[s], push_word[s], push_leader[s], push_key[s],
                                       push_bank[s], push_rank[s], push_mask[s]};
    end
  end

  // Shift the valid flags every cycle
  logic [STAGES-1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!reset_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STAGES-2:0], push};
  end

  assign busy = |stage_valid;
  assign busy_next = push || (|stage_valid[STAGES-2:0]);
  assign out_valid = stage_valid[STAGES-1];

  // Move a record only behind a valid group
  logic [STAGES-1:0][WIDTH-1:0] stage_record;
  logic [STAGES-1:0]            stage_load;
  logic [STAGES-1:0]            stage_clk;

  assign stage_load = {stage_valid[STAGES-2:0], push};

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    sau_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );

    logic [WIDTH-1:0] record;

    if (k == 0) begin : g_first
      always_ff @(posedge stage_clk[k]) begin
        record <= push_record;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[k]) begin
        record <= stage_record[k - 1];
      end
    end

    assign stage_record[k] = record;
  end

  // Unpack the last stage for the merge
  always_comb begin
    out_size = stage_record[STAGES-1][1:0];
    out_need = stage_record[STAGES-1][9:2];
    for (int s = 0; s < LANES; s++) begin
      {out_lane[s], out_member[s], out_word[s], out_leader[s], out_key[s], out_bank[s], out_rank[s],
       out_mask[s]} = stage_record[STAGES-1][10 + 44 * s +: 44];
    end
  end

endmodule
