// Record queue with credits in front of the record stream port.
module vqe_record_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        blk_rec_valid,
  input  logic [63:0] blk_rec,
  input  logic        tile_rec_valid,
  input  logic [63:0] tile_rec,
  input  logic        tile_rec_last,
  input  logic [1:0]  rec_credit_take,
  output logic [2:0]  rec_credit_free,
  output logic [63:0] rec_tdata,
  output logic        rec_tvalid,
  input  logic        rec_tready,
  output logic        rec_tlast,
  output logic [0:0]  rec_tuser
);

  // INCOMING RECORD
  logic        push;
  logic [65:0] push_entry;   // {tlast, tuser, tdata}

  assign push = blk_rec_valid || tile_rec_valid;
  assign push_entry = tile_rec_valid ? {tile_rec_last, 1'b1, tile_rec} : {2'b00, blk_rec};

  // OUTPUT REGISTER
  logic        out_valid;
  logic [65:0] out_entry;
  logic        handshake;
  logic        out_free;

  assign rec_tvalid = out_valid && !rst;
  assign rec_tdata = out_entry[63:0];
  // The side-band bits are forced low without a record, so that they are
  // never unknown after reset (the entry register itself has no reset).
  assign rec_tuser = out_entry[64] && rec_tvalid;
  assign rec_tlast = out_entry[65] && rec_tvalid;
  assign handshake = rec_tvalid && rec_tready;
  assign out_free = !out_valid || handshake;

  // QUEUE BEHIND THE OUTPUT REGISTER
  // Three entries plus the output register hold the four records that the
  // credits allow. An empty queue is bypassed.
  logic [65:0] queue [3];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [1:0]  queue_count;
  logic        queue_pop;
  logic        queue_push;

  assign queue_pop = out_free && (queue_count != 2'd0);
  assign queue_push = push && !(out_free && (queue_count == 2'd0));

  // Head code 3 never occurs, but it must read a defined entry so that the
  // netlist and the RTL agree on every state.
  logic [65:0] head_entry;

  assign head_entry = queue_head[1] ? queue[2] : (queue_head[0] ? queue[1] : queue[0]);

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (out_free) begin
        out_valid <= push || (queue_count != 2'd0);
      end
      if (queue_pop) begin
        queue_head <= next_slot(queue_head);
      end
      if (queue_push) begin
        queue_tail <= next_slot(queue_tail);
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      out_entry <= head_entry;
    end else if (out_free && push) begin
      out_entry <= push_entry;
    end
    if (queue_push) begin
      queue[queue_tail] <= push_entry;
    end
  end

  // CREDITS
  // A block reserves one credit per record before its search starts, and a
  // credit comes back when a record leaves the port.
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_credit_free <= 3'd4;
    end else begin
      rec_credit_free <= rec_credit_free - 3'(rec_credit_take) + 3'(handshake);
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(blk_rec_valid && tile_rec_valid));
      assert (!queue_push || (queue_count != 2'd3));
      assert (3'(rec_credit_take) <= rec_credit_free);
    end
  end

endmodule
