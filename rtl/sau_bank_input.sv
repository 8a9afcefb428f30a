// Bank input stage

module sau_bank_input (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         scan_en,
  input  logic         xb_valid,
  output logic         xb_ready,
  input  logic [3:0]   xb_op,
  input  logic [29:0]  xb_addr,
  input  logic [255:0] xb_data,
  input  logic [31:0]  xb_mask,
  input  logic [2:0]   xb_entry,
  input  logic [2:0]   xb_lane,
  output logic         input_valid,
  output logic [3:0]   input_op,
  output logic [29:0]  input_addr,
  output logic [255:0] input_data,
  output logic [31:0]  input_mask,
  output logic [2:0]   input_entry,
  output logic [2:0]   input_lane,
  input  logic         input_take,
  input  logic         walk_busy,
  input  logic [4:0]   free_count,
  input  logic [1:0]   store_free_count,
  input  logic         table_empty,
  input  logic         read_new,
  input  logic         read_line_write,
  input  logic         read_atomic
);

  // Skid entry for an operation accepted while the input register is held
  logic         skid_valid;
  logic [3:0]   skid_op;
  logic [29:0]  skid_addr;
  logic [255:0] skid_data;
  logic [31:0]  skid_mask;
  logic [2:0]   skid_entry;
  logic [2:0]   skid_lane;

  logic accept;
  logic input_frees;

  assign accept = xb_valid && xb_ready;
  assign input_frees = !input_valid || input_take;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      input_valid <= !input_frees || skid_valid || accept;
      skid_valid <= input_frees ? (skid_valid && accept) : (skid_valid || accept);
    end
  end

  // Load payloads whenever an operation may arrive, so that xb_valid stays off the gate enables
  logic input_clk;
  logic skid_clk;

  sau_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_frees && (skid_valid || xb_ready)),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  sau_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (xb_ready && (skid_valid == input_frees)),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge input_clk) begin
    input_op <= skid_valid ? skid_op : xb_op;
    input_addr <= skid_valid ? skid_addr : xb_addr;
    input_data <= skid_valid ? skid_data : xb_data;
    input_mask <= skid_valid ? skid_mask : xb_mask;
    input_entry <= skid_valid ? skid_entry : xb_entry;
    input_lane <= skid_valid ? skid_lane : xb_lane;
  end

  always_ff @(posedge skid_clk) begin
    skid_op <= xb_op;
    skid_addr <= xb_addr;
    skid_data <= xb_data;
    skid_mask <= xb_mask;
    skid_entry <= xb_entry;
    skid_lane <= xb_lane;
  end

  //-------------------------------------------------------------------------------------------------
  // Raise ready only with room in the input registers, a table entry for every operation not yet decided,
  // and a store slot for every line write that may have to wait
  //-------------------------------------------------------------------------------------------------

  logic       input_line_write;
  logic       skid_line_write;
  logic       input_atomic;
  logic       skid_atomic;

  assign input_line_write = input_valid && (input_op == 4'd0);
  assign skid_line_write = skid_valid && (skid_op == 4'd0);
  assign input_atomic = input_valid && (input_op >= 4'd3);
  assign skid_atomic = skid_valid && (skid_op >= 4'd3);

  // Count the operation that may arrive at this edge and the one at the next
  logic [2:0] held;
  logic [4:0] table_need;
  logic [2:0] store_need;
  logic       waiting_possible;
  logic       room;
  logic       table_room;
  logic       store_room;

  assign held = {2'd0, input_valid} + {2'd0, skid_valid} + {2'd0, xb_ready} - {2'd0, input_valid && input_take};
  assign table_need = {4'd0, input_valid} + {4'd0, skid_valid} + {4'd0, read_new} + {4'd0, xb_ready} + 5'd1;
  assign store_need = {2'd0, input_line_write} + {2'd0, skid_line_write} + {2'd0, read_new && read_line_write}
                      + {2'd0, xb_ready} + 3'd1;

  // A line write waits only behind a table entry, which needs an atomic ahead of it
  assign waiting_possible = !table_empty || input_atomic || skid_atomic || (read_new && read_atomic);

  assign room = held <= 3'd1;
  assign table_room = free_count >= table_need;
  assign store_room = !waiting_possible || ({1'b0, store_free_count} >= store_need);

  always_ff @(posedge clk) begin
    if (!port_reset_n)
      xb_ready <= 1'b0;
    else
      xb_ready <= !walk_busy && room && table_room && store_room;
  end

endmodule
