// Elastic store, start queues, justification scanner and transmit pointer generator.
module tpp_estore (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,
  input  logic         init_done,

  // Position decode, R2
  input  logic         dec_valid,
  input  logic [8:0]   dec_addr,
  input  logic [1:0]   dec_tu_type,
  input  logic         rx_free,
  input  logic [11:0]  hunt,
  output logic [83:0]  hold_end,        // per group and TUG-2, a mode hold ended

  // Pointer interpreter, R5
  input  logic         vc_valid,
  input  logic [8:0]   vc_addr,
  input  logic [7:0]   vc_data,
  input  logic         vc_start,
  input  logic         vc_restart,
  input  logic         vc_ais,
  input  logic [1:0]   vc_tu_type,

  // Transmit requests, T0
  input  logic         txr_valid,
  input  logic [8:0]   txr_addr,
  input  logic [2:0]   txr_kind,
  input  logic [1:0]   txr_tu_type,
  input  logic [9:0]   txr_pos,
  input  logic         txr_slot_free,
  input  logic [1:0]   tx_epoch,
  input  logic [1:0]   tx_frame_phase,
  output logic [7:0]   txb_data,

  // Write context
  output logic         wctx_a_en,
  output logic [8:0]   wctx_a_addr,
  input  logic [31:0]  wctx_a_rdata,
  output logic         wctx_b_en,
  output logic [8:0]   wctx_b_addr,
  output logic [31:0]  wctx_b_wdata,
  output logic [31:0]  wctx_b_wmask,

  // Read context
  output logic         rctx_a_en,
  output logic [8:0]   rctx_a_addr,
  input  logic [31:0]  rctx_a_rdata,
  output logic         rctx_b_en,
  output logic [8:0]   rctx_b_addr,
  output logic [31:0]  rctx_b_wdata,
  output logic [31:0]  rctx_b_wmask,

  // Store banks, port A writes and port B reads
  output logic [7:0]   bank_a_en,
  output logic [8:0]   bank_a_addr,
  output logic [31:0]  bank_a_wdata,
  output logic [7:0]   bank_b_en,
  output logic [8:0]   bank_b_addr,
  input  logic [255:0] bank_b_rdata,

  // Pointer state reads in free receive cycles
  output logic         scan_ptr_en,
  output logic [8:0]   scan_ptr_addr,
  input  logic [31:0]  ptr_a_rdata
);

  localparam logic [31:0] MASK_READ  = 32'hc07f_ffff;
  localparam logic [31:0] MASK_START = 32'h0380_0000;
  localparam logic [31:0] MASK_SCAN  = 32'h3c00_0000;
  localparam logic [1:0]  TYPE_TU11  = 2'd1;
  localparam logic [1:0]  TYPE_TU3   = 2'd2;

  logic        active;

  // BREAK EPOCHS
  logic [11:0]  hunt_q;
  logic [11:0]  tu3_restart;
  logic [167:0] break_epoch;            // two bits per group and TUG-2
  logic [11:0]  tx_tu3;                 // group sent as a TU-3
  logic [11:0]  rx_tu3;                 // group received as a TU-3
  logic [83:0]  tx_tu11;                // TUG-2 sent as TU-11
  logic [83:0]  rx_tu11;                // TUG-2 received as TU-11
  logic [83:0]  mode_differs;
  logic [83:0]  mode_differs_q;
  logic [83:0]  break_hold;
  logic [1:0]  dec_break;
  logic [1:0]  r3_break;
  logic [1:0]  r4_break;

  // WRITE SIDE
  logic        byte_valid;
  logic        restart_begin;
  logic        wctx_write;
  logic [8:0]  wctx_write_addr;
  logic [31:0] wctx_write_data;
  logic        offer_valid;
  logic        offer_tu3;
  logic [8:0]  offer_addr;
  logic        offer_seq;
  logic        offer_take;
  logic [1:0]  offer_break;

  // START QUEUES
  logic        start_write;
  logic [8:0]  start_addr;
  logic        start_seq;
  logic [1:0]  start_break;

  // SCANNER
  logic        scan_read;
  logic [8:0]  scan_addr;
  logic        scan_rctx_read;
  logic [8:0]  scan_rctx_addr;
  logic        scan_rctx_write;
  logic [8:0]  scan_rctx_write_addr;
  logic [3:0]  scan_rctx_write_data;

  // READ SIDE
  logic        read_rctx_read;
  logic        read_rctx_write;
  logic [8:0]  read_rctx_write_addr;
  logic [24:0] read_rctx_write_data;

  assign active = run & init_done;

  // A break epoch counts, per group and TUG-2, the starts of the group's hunts, the restarts of its
  // TU-3 and the ends of the TUG-2's mode hold. A ring started under an older epoch sends TU-AIS until
  // its next start. A TU-3 restart has to stop the read side at once, because its ring can be offered
  // again before one scanner sweep.
  always_comb begin
    for (int group = 0; group < 12; group++) begin
      tu3_restart[group] = restart_begin & (vc_tu_type == TYPE_TU3) & (vc_addr[8:5] == group[3:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hunt_q      <= 12'd0;
      break_epoch <= '0;
    end else begin
      hunt_q <= hunt;
      for (int group = 0; group < 12; group++) begin
        for (int tug2 = 0; tug2 < 7; tug2++) begin
          if ((hunt[group] & ~hunt_q[group]) | tu3_restart[group] | hold_end[7 * group + tug2]) begin
            break_epoch[2 * (7 * group + tug2) +: 2] <= break_epoch[2 * (7 * group + tug2) +: 2] + 2'd1;
          end
        end
      end
    end
  end

  // MODE HOLD
  // A mode change reaches the transmit frame at once and the decode only at the VC's next J1. Each
  // side's type is taken from its own bytes, and a TUG-2 is held while the two differ. The level is
  // needed because an address outside the mapping is never read, so its stored epoch can come round
  // again. When a hold ends, the TUG-2's tributaries restart, since the hold idled them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_tu3  <= 12'd0;
      rx_tu3  <= 12'd0;
      tx_tu11 <= 84'd0;
      rx_tu11 <= 84'd0;
    end else begin
      for (int group = 0; group < 12; group++) begin
        if (txr_valid & (txr_addr[8:5] == group[3:0])) begin
          tx_tu3[group] <= (txr_tu_type == TYPE_TU3);
        end
        if (dec_valid & (dec_addr[8:5] == group[3:0])) begin
          rx_tu3[group] <= (dec_tu_type == TYPE_TU3);
        end
        for (int tug2 = 0; tug2 < 7; tug2++) begin
          if (txr_valid & (txr_addr[8:2] == 7'(8 * group + tug2)) & (txr_tu_type != TYPE_TU3)) begin
            tx_tu11[7 * group + tug2] <= (txr_tu_type == TYPE_TU11);
          end
          if (dec_valid & (dec_addr[8:2] == 7'(8 * group + tug2)) & (dec_tu_type != TYPE_TU3)) begin
            rx_tu11[7 * group + tug2] <= (dec_tu_type == TYPE_TU11);
          end
        end
      end
    end
  end

  always_comb begin
    for (int group = 0; group < 12; group++) begin
      for (int tug2 = 0; tug2 < 7; tug2++) begin
        mode_differs[7 * group + tug2] = (tx_tu3[group] ^ rx_tu3[group])
                                       | (~tx_tu3[group] & (tx_tu11[7 * group + tug2] ^ rx_tu11[7 * group + tug2]));
        break_hold[7 * group + tug2]   = hunt[group] | mode_differs[7 * group + tug2];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_differs_q <= 84'd0;
    end else begin
      mode_differs_q <= mode_differs;
    end
  end

  assign hold_end = mode_differs_q & ~mode_differs;

  // An offer carries the epoch of its byte's decode in R2. The epoch can step while the byte is in
  // R3 to R5, and that byte still belongs to the ring from before the break.
  always_comb begin
    dec_break = 2'd0;
    for (int group = 0; group < 12; group++) begin
      for (int tug2 = 0; tug2 < 7; tug2++) begin
        if (dec_addr[8:2] == 7'(8 * group + tug2)) begin
          dec_break = break_epoch[2 * (7 * group + tug2) +: 2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    r3_break    <= dec_break;
    r4_break    <= r3_break;
    offer_break <= r4_break;
  end

  // WRITE SIDE
  tpp_estore_write u_write (
    .clk             (clk),
    .rst_n           (rst_n),
    .dec_valid       (dec_valid),
    .vc_valid        (vc_valid),
    .vc_addr         (vc_addr),
    .vc_data         (vc_data),
    .vc_start        (vc_start),
    .vc_restart      (vc_restart),
    .vc_ais          (vc_ais),
    .vc_tu_type      (vc_tu_type),
    .wctx_rdata      (wctx_a_rdata),
    .byte_valid      (byte_valid),
    .restart_begin   (restart_begin),
    .wctx_write      (wctx_write),
    .wctx_write_addr (wctx_write_addr),
    .wctx_write_data (wctx_write_data),
    .bank_write_en   (bank_a_en),
    .bank_write_addr (bank_a_addr),
    .bank_write_data (bank_a_wdata),
    .offer_valid     (offer_valid),
    .offer_tu3       (offer_tu3),
    .offer_addr      (offer_addr),
    .offer_seq       (offer_seq),
    .offer_take      (offer_take)
  );

  assign wctx_a_en    = dec_valid | scan_read;
  assign wctx_a_addr  = dec_valid ? dec_addr : scan_addr;
  assign wctx_b_en    = wctx_write;
  assign wctx_b_addr  = wctx_write_addr;
  assign wctx_b_wdata = wctx_write_data;
  assign wctx_b_wmask = 32'hffff_ffff;

  // START QUEUES
  tpp_estore_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .active      (active),
    .offer_valid (offer_valid),
    .offer_tu3   (offer_tu3),
    .offer_addr  (offer_addr),
    .offer_seq   (offer_seq),
    .offer_break (offer_break),
    .offer_take  (offer_take),
    .slot_free   (txr_slot_free),
    .start_write (start_write),
    .start_addr  (start_addr),
    .start_seq   (start_seq),
    .start_break (start_break)
  );

  // SCANNER
  tpp_estore_scan u_scan (
    .clk             (clk),
    .rst_n           (rst_n),
    .active          (active),
    .rx_free         (rx_free),
    .dec_valid       (dec_valid),
    .wctx_write      (wctx_write),
    .wctx_write_addr (wctx_write_addr),
    .ptr_write       (byte_valid),
    .ptr_write_addr  (vc_addr),
    .scan_read       (scan_read),
    .scan_addr       (scan_addr),
    .wctx_word       (wctx_a_rdata[4:2]),
    .wctx_restart    (wctx_a_rdata[30:29]),
    .wctx_seq        (wctx_a_rdata[31]),
    .ptr_state       (ptr_a_rdata[11:10]),
    .slot_free       (txr_slot_free),
    .start_write     (start_write),
    .start_addr      (start_addr),
    .rctx_read       (scan_rctx_read),
    .rctx_read_addr  (scan_rctx_addr),
    .rctx_offset     (rctx_a_rdata[4:0]),
    .rctx_start      (rctx_a_rdata[23:22]),
    .rctx_write      (scan_rctx_write),
    .rctx_write_addr (scan_rctx_write_addr),
    .rctx_write_data (scan_rctx_write_data)
  );

  assign scan_ptr_en   = scan_read;
  assign scan_ptr_addr = scan_addr;

  // READ SIDE
  tpp_estore_read u_read (
    .clk             (clk),
    .rst_n           (rst_n),
    .active          (active),
    .txr_valid       (txr_valid),
    .txr_addr        (txr_addr),
    .txr_kind        (txr_kind),
    .txr_tu_type     (txr_tu_type),
    .txr_pos         (txr_pos),
    .tx_epoch        (tx_epoch),
    .tx_frame_phase  (tx_frame_phase),
    .break_epoch     (break_epoch),
    .break_hold      (break_hold),
    .txb_data        (txb_data),
    .rctx_read       (read_rctx_read),
    .rctx_rdata      (rctx_a_rdata),
    .rctx_write      (read_rctx_write),
    .rctx_write_addr (read_rctx_write_addr),
    .rctx_write_data (read_rctx_write_data),
    .bank_write_en   (bank_a_en),
    .bank_write_addr (bank_a_addr),
    .bank_read_en    (bank_b_en),
    .bank_read_addr  (bank_b_addr),
    .bank_rdata      (bank_b_rdata)
  );

  // READ CONTEXT PORTS
  // Port A: transmit reads in slot cycles 0 and 1, the scanner in cycle 2.
  // Port B: read-side write-back in cycles 0 and 1, a start request or a scanner result in cycle 2.
  assign rctx_a_en   = read_rctx_read | scan_rctx_read;
  assign rctx_a_addr = scan_rctx_read ? scan_rctx_addr : txr_addr;

  always_comb begin
    rctx_b_en    = 1'b1;
    rctx_b_addr  = read_rctx_write_addr;
    rctx_b_wdata = {read_rctx_write_data[24:23], 7'd0, read_rctx_write_data[22:0]};
    rctx_b_wmask = MASK_READ;
    if (start_write) begin
      rctx_b_addr  = start_addr;
      rctx_b_wdata = {6'd0, start_break, start_seq, 23'd0};
      rctx_b_wmask = MASK_START;
    end else if (scan_rctx_write) begin
      rctx_b_addr  = scan_rctx_write_addr;
      rctx_b_wdata = {2'd0, scan_rctx_write_data, 26'd0};
      rctx_b_wmask = MASK_SCAN;
    end else if (!read_rctx_write) begin
      rctx_b_en = 1'b0;
    end
  end

endmodule
