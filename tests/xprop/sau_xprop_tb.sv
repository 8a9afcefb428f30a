// Four-state reset simulation of sau

`timescale 1ns / 1ps

module sau_xprop_tb;

  logic          clk;
  logic          rst_n;
  logic          req_valid;
  logic          req_ready;
  logic [3:0]    req_op;
  logic [7:0]    req_mask;
  logic [5:0]    req_desc;
  logic [9:0]    req_tag;
  logic [255:0]  req_addr;
  logic [1023:0] req_data;
  logic          ret_valid;
  logic          ret_ready;
  logic [9:0]    ret_tag;
  logic [7:0]    ret_mask;
  logic [255:0]  ret_data;
  logic [3:0]    l2_req_valid;
  logic [3:0]    l2_req_ready;
  logic [3:0]    l2_req_write;
  logic [26:0]   l2_req_addr [0:3];
  logic [31:0]   l2_req_mask [0:3];
  logic [255:0]  l2_req_data [0:3];
  logic [3:0]    l2_rsp_valid;
  logic [3:0]    l2_rsp_ready;
  logic [3:0]    l2_rsp_id [0:3];
  logic [255:0]  l2_rsp_data [0:3];
  logic          scan_en;
  logic [17:0]   scan_in;
  logic [17:0]   scan_out;

  sau dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_op         (req_op),
    .req_mask       (req_mask),
    .req_desc       (req_desc),
    .req_tag        (req_tag),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_tag        (ret_tag),
    .ret_mask       (ret_mask),
    .ret_data       (ret_data),
    .l2_0_req_valid (l2_req_valid[0]),
    .l2_0_req_ready (l2_req_ready[0]),
    .l2_0_req_write (l2_req_write[0]),
    .l2_0_req_addr  (l2_req_addr[0]),
    .l2_0_req_mask  (l2_req_mask[0]),
    .l2_0_req_data  (l2_req_data[0]),
    .l2_0_rsp_valid (l2_rsp_valid[0]),
    .l2_0_rsp_ready (l2_rsp_ready[0]),
    .l2_0_rsp_id    (l2_rsp_id[0]),
    .l2_0_rsp_data  (l2_rsp_data[0]),
    .l2_1_req_valid (l2_req_valid[1]),
    .l2_1_req_ready (l2_req_ready[1]),
    .l2_1_req_write (l2_req_write[1]),
    .l2_1_req_addr  (l2_req_addr[1]),
    .l2_1_req_mask  (l2_req_mask[1]),
    .l2_1_req_data  (l2_req_data[1]),
    .l2_1_rsp_valid (l2_rsp_valid[1]),
    .l2_1_rsp_ready (l2_rsp_ready[1]),
    .l2_1_rsp_id    (l2_rsp_id[1]),
    .l2_1_rsp_data  (l2_rsp_data[1]),
    .l2_2_req_valid (l2_req_valid[2]),
    .l2_2_req_ready (l2_req_ready[2]),
    .l2_2_req_write (l2_req_write[2]),
    .l2_2_req_addr  (l2_req_addr[2]),
    .l2_2_req_mask  (l2_req_mask[2]),
    .l2_2_req_data  (l2_req_data[2]),
    .l2_2_rsp_valid (l2_rsp_valid[2]),
    .l2_2_rsp_ready (l2_rsp_ready[2]),
    .l2_2_rsp_id    (l2_rsp_id[2]),
    .l2_2_rsp_data  (l2_rsp_data[2]),
    .l2_3_req_valid (l2_req_valid[3]),
    .l2_3_req_ready (l2_req_ready[3]),
    .l2_3_req_write (l2_req_write[3]),
    .l2_3_req_addr  (l2_req_addr[3]),
    .l2_3_req_mask  (l2_req_mask[3]),
    .l2_3_req_data  (l2_req_data[3]),
    .l2_3_rsp_valid (l2_rsp_valid[3]),
    .l2_3_rsp_ready (l2_rsp_ready[3]),
    .l2_3_rsp_id    (l2_rsp_id[3]),
    .l2_3_rsp_data  (l2_rsp_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : link
      sau_xprop_link u_link (
        .clk       (clk),
        .rst_n     (rst_n),
        .req_valid (l2_req_valid[b]),
        .req_ready (l2_req_ready[b]),
        .req_write (l2_req_write[b]),
        .req_addr  (l2_req_addr[b]),
        .req_data  (l2_req_data[b]),
        .rsp_valid (l2_rsp_valid[b]),
        .rsp_ready (l2_rsp_ready[b]),
        .rsp_id    (l2_rsp_id[b]),
        .rsp_data  (l2_rsp_data[b])
      );
    end
  endgenerate

  integer cycle;
  integer unknown_count;
  integer responses;
  integer reset_edges;
  reg     checking;
  reg [8*16-1:0] phase;

  // Report one control output that is not 0 or 1
  task report_unknown(input [8*24-1:0] name, input [63:0] value);
    begin
      unknown_count = unknown_count + 1;
      if (unknown_count <= 20)
        $display("XPROP cycle %0d (%0s): %0s is unknown, %0b", cycle, phase, name, value);
    end
  endtask

  // Check every control output, and the fields that a valid transfer qualifies; the L2 outputs fall only
  // after the third edge of a reset
  task check_controls(input reg check_links);
    integer i;
    begin
      if (^req_ready === 1'bx)
        report_unknown("req_ready", req_ready);
      if (^ret_valid === 1'bx)
        report_unknown("ret_valid", ret_valid);
      if (ret_valid === 1'b1 && ^{ret_tag, ret_mask} === 1'bx)
        report_unknown("ret_tag or ret_mask", {ret_tag, ret_mask});
      if (^scan_out === 1'bx)
        report_unknown("scan_out", scan_out);
      for (i = 0; i < 4 && check_links; i = i + 1) begin
        if (^l2_req_valid[i] === 1'bx)
          report_unknown({"l2_", "0" + i[7:0], "_req_valid"}, l2_req_valid[i]);
        if (^l2_rsp_ready[i] === 1'bx)
          report_unknown({"l2_", "0" + i[7:0], "_rsp_ready"}, l2_rsp_ready[i]);
        if (l2_req_valid[i] === 1'b1 && ^{l2_req_write[i], l2_req_addr[i], l2_req_mask[i]} === 1'bx)
          report_unknown({"l2_", "0" + i[7:0], "_req write/addr/mask"},
                         {l2_req_write[i], l2_req_addr[i], l2_req_mask[i]});
      end
    end
  endtask

  // Clock and checks, from the edge after the first edge of the first reset
  initial begin
    clk = 1'b0;
    forever #0.588 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (responses >= 0 && ret_valid === 1'b1 && ret_ready)
      responses = responses + 1;
    if (checking)
      check_controls(reset_edges >= 3);
    if (rst_n === 1'b0)
      reset_edges = reset_edges + 1;
    if (reset_edges >= 1)
      checking = 1'b1;
  end

  // Present one request and wait for its acceptance
  task send(input [3:0] op, input [7:0] mask, input [1023:0] data, input [255:0] addr);
    integer waited;
    begin
      @(negedge clk);
      req_valid = 1'b1;
      req_op = op;
      req_mask = mask;
      req_desc = 6'd0;
      req_tag = {6'd0, op};
      req_addr = addr;
      req_data = data;
      waited = 0;
      @(posedge clk);
      while (req_ready !== 1'b1 && waited < 2000) begin
        waited = waited + 1;
        @(posedge clk);
      end
      if (waited >= 2000)
        $display("XPROP request %0d was never accepted", op);
      // Leave the payload unknown while req_valid is low, so that no control output may depend on it
      @(negedge clk);
      req_valid = 1'b0;
      req_op = 4'bx;
      req_mask = 8'bx;
      req_desc = 6'bx;
      req_tag = 10'bx;
      req_addr = {256{1'bx}};
      req_data = {1024{1'bx}};
    end
  endtask

  function [255:0] row_addresses(input integer first_x);
    integer i;
    begin
      row_addresses = 256'd0;
      for (i = 0; i < 8; i = i + 1)
        row_addresses[32 * i +: 32] = {16'd0, 16'(first_x + i)};
    end
  endfunction

  function [1023:0] operands(input [31:0] value);
    integer i;
    begin
      operands = 1024'd0;
      for (i = 0; i < 8; i = i + 1)
        operands[128 * i +: 32] = value + i;
    end
  endfunction

  initial begin
    cycle = 0;
    unknown_count = 0;
    responses = -1;
    reset_edges = 0;
    checking = 1'b0;
    phase = "reset";
    rst_n = 1'b0;
    req_valid = 1'b0;
    req_op = 4'bx;
    req_mask = 8'bx;
    req_desc = 6'bx;
    req_tag = 10'bx;
    req_addr = {256{1'bx}};
    req_data = {1024{1'bx}};
    ret_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = 18'd0;

    // Reset, then idle through the banks' walk
    $display("xprop: reset");
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    phase = "idle";
    $display("xprop: idle after reset");
    repeat (200) @(negedge clk);

    // CONFIG of an R32 surface, a store, two atomics and a FLUSH
    phase = "traffic";
    $display("xprop: traffic");
    responses = 0;
    send(4'd1, 8'h01, {960'd0, 12'd31, 12'd31, 12'd4, 24'h000100, 4'd0}, 256'd0);
    send(4'd0, 8'hFF, operands(32'h3F80_0000), row_addresses(0));
    send(4'd3, 8'hFF, operands(32'd1), row_addresses(0));
    send(4'd13, 8'hFF, operands(32'h4000_0000), row_addresses(16));
    send(4'd2, 8'h00, 1024'd0, 256'd0);
    repeat (400) begin
      @(negedge clk);
      if (responses >= 3) begin
        phase = "after traffic";
      end
    end
    if (responses < 3)
      $display("XPROP only %0d of 3 responses returned", responses);

    // A second reset, then idle again
    phase = "second reset";
    $display("xprop: second reset");
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    phase = "idle";
    repeat (160) @(negedge clk);

    $display("xprop: %0d cycles, %0d unknown control outputs, %0d responses", cycle, unknown_count, responses);
    if (unknown_count == 0 && responses >= 3)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule
