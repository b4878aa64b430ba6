// Tile ingest

module cc_ingest (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [127:0] tile_data,
  input  logic         tile_last,
  input  logic [33:0]  tile_addr,

  output logic [1:0]   raw_we,
  output logic [6:0]   raw_waddr,
  output logic [127:0] raw_wdata,

  output logic         head_valid,
  output logic [3:0]   head_slot,
  output logic [4:0]   head_count,
  output logic         head_cancel,
  input  logic         slot_release,

  output logic         addr_valid,
  output logic [33:0]  addr_head,
  input  logic         addr_pop,

  output logic         tile_accepted,
  output logic         tile_dropped
);

  localparam int FIFO_DEPTH = 48;

  // Framing state
  logic [3:0] beat;
  logic       discard;
  logic [4:0] complete;
  logic [3:0] write_slot;

  // Beat decode
  logic accept;
  logic beat_final;
  logic take;
  logic good;
  logic drop;
  logic discard_end;

  assign accept = tile_valid & tile_ready;
  assign beat_final = beat == 4'd15;
  assign take = accept & ~discard & (tile_last == beat_final);
  assign good = accept & ~discard & tile_last & beat_final;
  assign drop = accept & ~discard & (tile_last ^ beat_final);
  assign discard_end = accept & discard & tile_last;

  // Next framing state
  logic [3:0] beat_next;
  logic       discard_next;
  logic [4:0] complete_kept;
  logic [4:0] complete_next;
  logic       open_is_head;

  always_comb begin
    beat_next = beat;
    if (drop | good) begin
      beat_next = 4'd0;
    end else if (take) begin
      beat_next = beat + 4'd1;
    end
  end

  assign discard_next = (discard & ~discard_end) | (accept & ~discard & beat_final & ~tile_last);
  assign complete_kept = slot_release ? complete - 5'd1 : complete;
  assign complete_next = good ? complete_kept + 5'd1 : complete_kept;
  assign open_is_head = complete_kept == 5'd0;

  // Ready falls only when all 16 slots hold good tiles. An open tile owns a
  // slot, so this can only happen between tiles. The path is kept shallow
  // because tile_valid arrives late in the cycle.
  logic full_kept;
  logic full_if_good;
  logic ready_next;

  assign full_kept = complete[4] & ~slot_release;
  assign full_if_good = complete == 5'd15 && !slot_release;
  assign ready_next = ~(full_kept | (full_if_good & good));

  // The status pulses leave for the register file across the block, so they
  // have their own flops. Two copies of the push split the load of the entry
  // write enables from the pointer and head logic.
  logic push;
  logic push_entry;

  // Framing registers
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_ready <= 1'b0;
      beat <= 4'd0;
      discard <= 1'b0;
      complete <= 5'd0;
      write_slot <= 4'd0;
      head_slot <= 4'd0;
      head_count <= 5'd0;
      head_valid <= 1'b0;
      head_cancel <= 1'b0;
      raw_we <= 2'b00;
      tile_accepted <= 1'b0;
      tile_dropped <= 1'b0;
      push <= 1'b0;
      push_entry <= 1'b0;
    end else begin
      tile_ready <= ready_next;
      beat <= beat_next;
      discard <= discard_next;
      complete <= complete_next;
      if (good) begin
        write_slot <= write_slot + 4'd1;
      end
      if (slot_release) begin
        head_slot <= head_slot + 4'd1;
      end

      // A pixel counts from the cycle of its write, because the reader's
      // registered read enable lands on the following edge at the earliest.
      if (good | ~open_is_head) begin
        head_count <= 5'd16;
        head_valid <= 1'b1;
      end else begin
        head_count <= {1'b0, beat_next};
        head_valid <= beat_next != 4'd0;
      end
      head_cancel <= drop & open_is_head;

      raw_we[0] <= take & ~beat[0];
      raw_we[1] <= take & beat[0];
      tile_accepted <= good;
      tile_dropped <= drop;
      push <= good;
      push_entry <= good;
    end
  end

  // Port and raw write registers
  logic [33:0] port_addr;
  logic        first_taken;

  always_ff @(posedge clk) begin
    raw_wdata <= tile_data;
    raw_waddr <= {write_slot, beat[3:1]};
    port_addr <= tile_addr;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_taken <= 1'b0;
    end else begin
      first_taken <= take & (beat == 4'd0);
    end
  end

  // Address FIFO clock gate
  logic gated_clk;
  logic gate_enable;

  assign gate_enable = rst | (beat != 4'd0) | (complete != 5'd0);

  cc_icg u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Address FIFO storage
  logic [33:0] tile_addr_hold;
  logic [33:0] entry [FIFO_DEPTH];
  logic [5:0]  write_ptr;
  logic [5:0]  read_ptr;
  logic [5:0]  fill;

  always_ff @(posedge gated_clk) begin
    if (first_taken) begin
      tile_addr_hold <= port_addr;
    end
    if (push_entry) begin
      entry[write_ptr] <= tile_addr_hold;
    end
  end

  // Address FIFO pointers and head register
  logic [5:0] read_ptr_next;
  logic [5:0] fill_next;
  logic       bypass;

  assign read_ptr_next = !addr_pop ? read_ptr : (read_ptr == 6'(FIFO_DEPTH - 1)) ? 6'd0 : read_ptr + 6'd1;
  assign fill_next = fill + {5'd0, push} - {5'd0, addr_pop};
  assign bypass = push && write_ptr == read_ptr_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 6'd0;
      read_ptr <= 6'd0;
      fill <= 6'd0;
      addr_valid <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == 6'(FIFO_DEPTH - 1)) ? 6'd0 : write_ptr + 6'd1;
      end
      read_ptr <= read_ptr_next;
      fill <= fill_next;
      addr_valid <= fill_next != 6'd0;
    end
  end

  // Prefetch the next head so that addr_head leaves from a register.
  always_ff @(posedge clk) begin
    if (bypass) begin
      addr_head <= tile_addr_hold;
    end else begin
      addr_head <= entry[read_ptr_next];
    end
  end

endmodule
