// L2 link for the four-state simulation

module sau_xprop_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [26:0]  req_addr,
  input  logic [255:0] req_data,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [3:0]   rsp_id,
  output logic [255:0] rsp_data
);

  logic [3:0]  fill_id [0:15];
  logic [26:0] fill_line [0:15];
  logic [4:0]  head;
  logic [4:0]  tail;

  assign req_ready = rst_n;

  // Answer fills in order with data made from the line address; the payload is unknown between responses
  always @(posedge clk) begin
    if (!rst_n) begin
      head <= 5'd0;
      tail <= 5'd0;
      rsp_valid <= 1'b0;
      rsp_id <= 4'bx;
      rsp_data <= {256{1'bx}};
    end else begin
      if (req_valid && !req_write) begin
        fill_id[tail[3:0]] <= req_data[3:0];
        fill_line[tail[3:0]] <= req_addr;
        tail <= tail + 5'd1;
      end
      if (rsp_valid && rsp_ready) begin
        rsp_valid <= 1'b0;
        rsp_id <= 4'bx;
        rsp_data <= {256{1'bx}};
      end else if (!rsp_valid && head != tail) begin
        rsp_valid <= 1'b1;
        rsp_id <= fill_id[head[3:0]];
        rsp_data <= {8{5'd0, fill_line[head[3:0]]}};
        head <= head + 5'd1;
      end
    end
  end

endmodule
