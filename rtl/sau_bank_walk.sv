// Bank reset and FLUSH walks

module sau_bank_walk (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       flush_request,
  input  logic       quiet,
  input  logic       read_valid,
  input  logic       queue_empty,
  input  logic       walk_issue,
  output logic       reset_walk,
  output logic       walk_request,
  output logic [6:0] walk_index,
  output logic       flush_done
);

  logic flush_active;
  logic flush_issued;

  assign walk_request = flush_active && !flush_issued;

  // The last step has left the read stage and its eviction has been accepted
  assign flush_done = flush_active && flush_issued && !read_valid && queue_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_walk <= 1'b1;
      flush_active <= 1'b0;
      flush_issued <= 1'b0;
      walk_index <= 7'd0;
    end else begin

      // Clear one index a cycle after reset
      if (reset_walk) begin
        walk_index <= walk_index + 7'd1;
        if (walk_index == 7'd127)
          reset_walk <= 1'b0;
      end

      // Start the FLUSH walk once the table and the pipeline are empty
      if (flush_request && !flush_active && !reset_walk && quiet)
        flush_active <= 1'b1;

      if (walk_issue) begin
        walk_index <= walk_index + 7'd1;
        if (walk_index == 7'd127)
          flush_issued <= 1'b1;
      end

      if (flush_done) begin
        flush_active <= 1'b0;
        flush_issued <= 1'b0;
      end
    end
  end

endmodule
