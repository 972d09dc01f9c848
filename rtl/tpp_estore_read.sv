// Transmit read side: read context, ring reads and generated pointer bytes.
module tpp_estore_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         active,

  // Requests, T0
  input  logic         txr_valid,
  input  logic [8:0]   txr_addr,
  input  logic [2:0]   txr_kind,
  input  logic [1:0]   txr_tu_type,
  input  logic [9:0]   txr_pos,
  input  logic [1:0]   tx_epoch,
  input  logic [1:0]   tx_frame_phase,
  input  logic [167:0] break_epoch,      // two bits per group and TUG-2
  input  logic [83:0]  break_hold,       // group hunting or TUG-2 remapped
  output logic [7:0]   txb_data,         // T6

  // Read context
  output logic         rctx_read,
  input  logic [31:0]  rctx_rdata,
  output logic         rctx_write,
  output logic [8:0]   rctx_write_addr,
  output logic [24:0]  rctx_write_data,  // guard in [24:23]

  // Store banks
  input  logic [7:0]   bank_write_en,
  input  logic [8:0]   bank_write_addr,
  output logic [7:0]   bank_read_en,
  output logic [8:0]   bank_read_addr,
  input  logic [255:0] bank_rdata
);

  localparam logic [1:0] TYPE_TU11 = 2'd1;
  localparam logic [1:0] TYPE_TU3  = 2'd2;

  localparam logic [2:0] KIND_PAYLOAD = 3'd0;
  localparam logic [2:0] KIND_V1      = 3'd1;
  localparam logic [2:0] KIND_V2      = 3'd2;
  localparam logic [2:0] KIND_V3      = 3'd3;
  localparam logic [2:0] KIND_V4      = 3'd4;

  localparam logic [2:0] MODE_IDLE    = 3'd0;
  localparam logic [2:0] MODE_REALIGN = 3'd1;
  localparam logic [2:0] MODE_NEW     = 3'd2;
  localparam logic [2:0] MODE_NDF     = 3'd3;
  localparam logic [2:0] MODE_NORM    = 3'd4;
  localparam logic [2:0] MODE_INC     = 3'd5;
  localparam logic [2:0] MODE_DEC     = 3'd6;

  localparam logic [1:0] REQUEST_NEGATIVE = 2'd2;
  localparam logic [1:0] REQUEST_LOW      = 2'd3;
  localparam logic [1:0] GUARD_DONE       = 2'd3;

  localparam logic [2:0] OUT_ONES  = 3'd0;
  localparam logic [2:0] OUT_ZERO  = 3'd1;
  localparam logic [2:0] OUT_V1    = 3'd2;
  localparam logic [2:0] OUT_V2    = 3'd3;
  localparam logic [2:0] OUT_DATA  = 3'd4;

  // T1 STAGE
  logic        t1_active;
  logic [8:0]  t1_addr;
  logic [2:0]  t1_kind;
  logic [1:0]  t1_type;
  logic [9:0]  t1_pos;
  logic [1:0]  t1_epoch;
  logic [1:0]  t1_phase;
  logic        t1_stuff;
  logic [9:0]  t1_last;
  logic [1:0]  t1_break;
  logic        t1_hold;
  logic        t1_justify_allowed;
  logic [2:0]  t1_tu3_word;

  // TU-3 COMMITTED WORDS
  logic [2:0]  tu3_word [12];            // next word to be written, per group
  logic [2:0]  write_word;

  // T2 STAGE
  logic        t2_active;
  logic [8:0]  t2_addr;
  logic [2:0]  t2_kind;
  logic        t2_tu11;
  logic [9:0]  t2_pos;
  logic [1:0]  t2_epoch;
  logic        t2_stuff;
  logic [9:0]  t2_last;
  logic [1:0]  t2_break;
  logic        t2_hold;
  logic        t2_justify_allowed;
  logic        t2_tu3;
  logic [2:0]  t2_tu3_word;

  logic [4:0]  offset;
  logic [9:0]  index;
  logic [2:0]  mode;
  logic [1:0]  start_epoch;
  logic [1:0]  start_break;
  logic        start_ack;
  logic        request_seq;
  logic [1:0]  request_break;
  logic [1:0]  justify_request;
  logic        alarm;
  logic        alarm_seq;
  logic [1:0]  guard;

  logic        start_pending;
  logic        start_now;
  logic        request_stale;
  logic        alarm_now;
  logic        break_moved;
  logic        epoch_moved;
  logic        payload;
  logic [9:0]  index_step;
  logic [2:0]  mode_now;
  logic [4:0]  tu3_fill;
  logic        ring_empty;
  logic        ring_short;
  logic        justify_positive;
  logic        justify_negative;

  logic [2:0]  mode_next;
  logic [4:0]  offset_next;
  logic [9:0]  index_next;
  logic [1:0]  epoch_next;
  logic [1:0]  break_next;
  logic        ack_next;
  logic [1:0]  guard_next;
  logic [2:0]  out_select;
  logic        read_ring;
  logic [4:0]  read_offset;

  // T3 STAGE
  logic        t3_write;
  logic [8:0]  t3_addr;
  logic [24:0] t3_fields;
  logic        t3_read;
  logic [7:0]  t3_bank;
  logic [1:0]  t3_byte;
  logic [2:0]  t3_out;
  logic [2:0]  t3_mode;
  logic        t3_tu11;
  logic [9:0]  t3_pos;
  logic [9:0]  t3_index;
  logic [9:0]  t3_last;
  logic        t3_collision;
  logic [10:0] pointer_difference;
  logic [9:0]  pointer_value;

  // T4 STAGE
  logic [2:0]  t4_out;
  logic [2:0]  t4_mode;
  logic        t4_tu11;
  logic [9:0]  t4_pointer;
  logic        t4_read_ok;
  logic [31:0] t4_select;
  logic [9:0]  pointer_sent;
  logic [3:0]  pointer_flag;
  logic [7:0]  generated;

  // T5 STAGE
  logic [31:0] t5_select;
  logic [7:0]  t5_generated;
  logic [7:0]  ring_byte;

  // T0 READ
  assign rctx_read = txr_valid & active;

  // T1 REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t1_active <= 1'b0;
    end else begin
      t1_active <= txr_valid & active;
    end
  end

  always_ff @(posedge clk) begin
    t1_addr  <= txr_addr;
    t1_kind  <= txr_kind;
    t1_type  <= txr_tu_type;
    t1_pos   <= txr_pos;
    t1_epoch <= tx_epoch;
    t1_phase <= tx_frame_phase;
  end

  // T1 PRECOMPUTE
  always_comb begin
    case (t1_type)
      TYPE_TU11: begin
        t1_stuff = (t1_pos == 10'd26);
        t1_last  = 10'd103;
      end
      TYPE_TU3: begin
        t1_stuff = (t1_pos == 10'd0);
        t1_last  = 10'd764;
      end
      default: begin
        t1_stuff = (t1_pos == 10'd35);
        t1_last  = 10'd139;
      end
    endcase
  end

  // A TU-3 justifies only in frames of multiframe phase 0, so at most once in four frames.
  assign t1_justify_allowed = (t1_type != TYPE_TU3) | (t1_phase == 2'd0);

  always_comb begin
    t1_break    = 2'd0;
    t1_hold     = 1'b0;
    t1_tu3_word = 3'd0;
    for (int group = 0; group < 12; group++) begin
      if (t1_addr[8:5] == group[3:0]) begin
        t1_tu3_word = tu3_word[group];
      end
      for (int tug2 = 0; tug2 < 7; tug2++) begin
        if (t1_addr[8:2] == 7'(8 * group + tug2)) begin
          t1_break = break_epoch[2 * (7 * group + tug2) +: 2];
          t1_hold  = break_hold[7 * group + tug2];
        end
      end
    end
  end

  // The scanner sees a TU-3 ring less than once a lap, so the write side's progress on each TU-3 is
  // followed here from the bank writes. A word counts as committed from the cycle after its write.
  always_comb begin
    write_word = 3'd0;
    for (int bank = 0; bank < 8; bank++) begin
      if (bank_write_en[bank]) begin
        write_word = 3'(bank + 1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int group = 0; group < 12; group++) begin
        tu3_word[group] <= 3'd0;
      end
    end else if (|bank_write_en & (bank_write_addr[4:0] == 5'd0)) begin
      for (int group = 0; group < 12; group++) begin
        if (bank_write_addr[8:5] == group[3:0]) begin
          tu3_word[group] <= write_word;
        end
      end
    end
  end

  // T2 REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t2_active <= 1'b0;
    end else begin
      t2_active <= t1_active;
    end
  end

  always_ff @(posedge clk) begin
    t2_addr            <= t1_addr;
    t2_kind            <= t1_kind;
    t2_tu11            <= (t1_type == TYPE_TU11);
    t2_pos             <= t1_pos;
    t2_epoch           <= t1_epoch;
    t2_stuff           <= t1_stuff;
    t2_last            <= t1_last;
    t2_break           <= t1_break;
    t2_hold            <= t1_hold;
    t2_justify_allowed <= t1_justify_allowed;
    t2_tu3             <= (t1_type == TYPE_TU3);
    t2_tu3_word        <= t1_tu3_word;
  end

  // READ CONTEXT FIELDS
  assign offset          = rctx_rdata[4:0];
  assign index           = rctx_rdata[14:5];
  assign mode            = rctx_rdata[17:15];
  assign start_epoch     = rctx_rdata[19:18];
  assign start_break     = rctx_rdata[21:20];
  assign start_ack       = rctx_rdata[22];
  assign request_seq     = rctx_rdata[23];
  assign request_break   = rctx_rdata[25:24];
  assign justify_request = rctx_rdata[27:26];
  assign alarm           = rctx_rdata[28];
  assign alarm_seq       = rctx_rdata[29];
  assign guard           = rctx_rdata[31:30];  // pointer frames since the last NDF or justification

  // T2 DECISION
  assign payload       = (t2_kind == KIND_PAYLOAD);
  assign start_pending = (request_seq != start_ack);
  assign request_stale = start_pending & (t2_hold | (request_break != t2_break));
  assign start_now     = start_pending & ~request_stale & payload;
  // An alarm written before the last start belongs to the previous ring and is ignored.
  assign alarm_now     = alarm & (alarm_seq == start_ack);
  assign break_moved   = t2_hold | (start_break != t2_break);
  assign epoch_moved   = (start_epoch != t2_epoch);
  assign index_step    = (index == t2_last) ? 10'd0 : index + 10'd1;
  assign mode_now      = epoch_moved ? MODE_REALIGN : mode;

  // RING LEVEL
  // A TU-3 stops at the first word not yet committed. A TU-12 or TU-11 stops on the scanner's low
  // request, which comes at least three bytes ahead of that word, and ignores one from an older ring.
  assign tu3_fill   = {t2_tu3_word, 2'b00} - offset;
  assign ring_empty = t2_tu3 ? (tu3_fill == 5'd0)
                             : ((justify_request == REQUEST_LOW) & (alarm_seq == start_ack));
  assign ring_short = t2_tu3 ? (tu3_fill <= 5'd12) : justify_request[0];

  assign justify_positive = justify_request[0];
  assign justify_negative = (justify_request == REQUEST_NEGATIVE);

  always_comb begin
    mode_next   = mode;
    offset_next = offset;
    index_next  = index;
    epoch_next  = start_epoch;
    break_next  = start_break;
    ack_next    = request_stale ? request_seq : start_ack;
    guard_next  = guard;
    out_select  = OUT_ONES;
    read_ring   = 1'b0;
    read_offset = offset;

    if (start_now) begin
      mode_next   = MODE_NEW;
      offset_next = 5'd1;
      index_next  = 10'd1;
      epoch_next  = t2_epoch;
      break_next  = t2_break;
      ack_next    = request_seq;
      guard_next  = 2'd0;
      out_select  = OUT_DATA;
      read_ring   = 1'b1;
      read_offset = 5'd0;
    end else if ((mode == MODE_IDLE) | alarm_now | break_moved) begin
      mode_next = MODE_IDLE;
    end else if ((mode_now == MODE_REALIGN) | ring_empty) begin
      // Realign: read the ring under TU-AIS while it holds more than 12 bytes, and restart at the next
      // V5 or J1. A ring that has run empty waits here for the write side.
      epoch_next = t2_epoch;
      mode_next  = MODE_REALIGN;
      guard_next = 2'd0;
      if (payload & ~ring_empty & ~ring_short) begin
        offset_next = offset + 5'd1;
        index_next  = index_step;
        if (index == 10'd0) begin
          mode_next  = MODE_NEW;
          out_select = OUT_DATA;
          read_ring  = 1'b1;
        end
      end
    end else begin
      case (t2_kind)
        KIND_V1: begin
          out_select = OUT_V1;
          guard_next = 2'd0;
          if (mode == MODE_NEW) begin
            mode_next = MODE_NDF;
          end else if (t2_justify_allowed & (guard == GUARD_DONE) & justify_negative) begin
            mode_next = MODE_DEC;
          end else if (t2_justify_allowed & (guard == GUARD_DONE) & justify_positive) begin
            mode_next = MODE_INC;
          end else begin
            mode_next  = MODE_NORM;
            guard_next = (guard == GUARD_DONE) ? GUARD_DONE : guard + 2'd1;
          end
        end
        KIND_V2: begin
          out_select = (mode == MODE_NEW) ? OUT_ONES : OUT_V2;
        end
        KIND_V3: begin
          if (mode == MODE_DEC) begin
            out_select  = OUT_DATA;
            read_ring   = 1'b1;
            offset_next = offset + 5'd1;
            index_next  = index_step;
          end else begin
            out_select = OUT_ZERO;
          end
        end
        KIND_V4: begin
          out_select = OUT_ZERO;
        end
        KIND_PAYLOAD: begin
          if ((mode == MODE_INC) & t2_stuff) begin
            out_select = OUT_ZERO;
          end else begin
            out_select  = OUT_DATA;
            read_ring   = 1'b1;
            offset_next = offset + 5'd1;
            index_next  = index_step;
          end
        end
        default: begin
          out_select = OUT_ONES;
        end
      endcase
    end
  end

  // T3 REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t3_write <= 1'b0;
      t3_read  <= 1'b0;
    end else begin
      t3_write <= t2_active;
      t3_read  <= t2_active & read_ring;
    end
  end

  always_ff @(posedge clk) begin
    t3_addr   <= t2_addr;
    t3_fields <= {guard_next, ack_next, break_next, epoch_next, mode_next, index_next, offset_next};
    t3_bank   <= 8'b1 << read_offset[4:2];
    t3_byte   <= read_offset[1:0];
    t3_out    <= t2_active ? out_select : OUT_ONES;
    t3_mode   <= mode_next;
    t3_tu11   <= t2_tu11;
    t3_pos    <= t2_pos;
    t3_index  <= index;
    t3_last   <= t2_last;
  end

  // T3 WRITE-BACK AND RING READ
  assign rctx_write      = t3_write;
  assign rctx_write_addr = t3_addr;
  assign rctx_write_data = t3_fields;

  // Never read the word that the write side writes in this cycle; the byte is sent as all ones.
  assign t3_collision   = (bank_write_addr == t3_addr) & |(bank_write_en & t3_bank);
  assign bank_read_en   = t3_bank & {8{t3_read & ~t3_collision}};
  assign bank_read_addr = t3_addr;

  // Transmitted pointer: position of the next payload byte less the index of the next ring byte
  assign pointer_difference = {1'b0, t3_pos} - {1'b0, t3_index};
  assign pointer_value      = pointer_difference[10] ? (pointer_difference[9:0] + t3_last + 10'd1) : pointer_difference[9:0];

  // T4 REGISTERS
  always_ff @(posedge clk) begin
    t4_out     <= t3_out;
    t4_mode    <= t3_mode;
    t4_tu11    <= t3_tu11;
    t4_pointer <= pointer_value;
    t4_read_ok <= t3_read & ~t3_collision;
    for (int slot = 0; slot < 32; slot++) begin
      t4_select[slot] <= t3_bank[slot / 4] & (t3_byte == slot[1:0]);
    end
  end

  // T4 POINTER BYTES
  always_comb begin
    case (t4_mode)
      MODE_INC: pointer_sent = t4_pointer ^ 10'h2aa;
      MODE_DEC: pointer_sent = t4_pointer ^ 10'h155;
      default:  pointer_sent = t4_pointer;
    endcase
  end

  assign pointer_flag = (t4_mode == MODE_NDF) ? 4'b1001 : 4'b0110;

  always_comb begin
    case (t4_out)
      OUT_ZERO: generated = 8'h00;
      OUT_V1:   generated = {pointer_flag, 1'b1, t4_tu11, pointer_sent[9:8]};
      OUT_V2:   generated = pointer_sent[7:0];
      OUT_DATA: generated = t4_read_ok ? 8'h00 : 8'hff;
      default:  generated = 8'hff;
    endcase
  end

  // T5 REGISTERS
  always_ff @(posedge clk) begin
    t5_select    <= t4_select & {32{(t4_out == OUT_DATA) & t4_read_ok}};
    t5_generated <= generated;
  end

  // T5 BANK MUX
  always_comb begin
    ring_byte = 8'h00;
    for (int slot = 0; slot < 32; slot++) begin
      ring_byte = ring_byte | ({8{t5_select[slot]}} & bank_rdata[32 * (slot / 4) + 8 * (3 - slot % 4) +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    txb_data <= ring_byte | t5_generated;
  end

endmodule
