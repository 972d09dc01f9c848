// Receive pointer interpreter, path overhead monitor and error-counter drain.
module tpp_ptrint (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        run,
  input  logic        init_done,
  input  logic [2:0]  label,

  input  logic        dec_valid,
  input  logic [8:0]  dec_addr,
  input  logic [2:0]  dec_kind,
  input  logic [1:0]  dec_tu_type,
  input  logic [9:0]  dec_pos,
  input  logic [7:0]  dec_data,
  input  logic        rx_free,
  input  logic [83:0] type_change,
  input  logic [11:0] hunt_exit,
  input  logic [83:0] hold_end,
  input  logic        ptr_loaded,            // raw write of a ptr word over MEM
  input  logic [8:0]  ptr_loaded_addr,

  input  logic        scan_ptr_en,
  input  logic [8:0]  scan_ptr_addr,

  output logic        ptr_a_en,
  output logic [8:0]  ptr_a_addr,
  input  logic [31:0] ptr_a_rdata,
  output logic        ptr_b_en,
  output logic [8:0]  ptr_b_addr,
  output logic [31:0] ptr_b_wdata,
  output logic [31:0] ptr_b_wmask,

  output logic        poh_a_en,
  output logic [8:0]  poh_a_addr,
  input  logic [31:0] poh_a_rdata,
  output logic        poh_b_en,
  output logic [8:0]  poh_b_addr,
  output logic [31:0] poh_b_wdata,
  output logic [31:0] poh_b_wmask,

  output logic        cnt_en,
  output logic        cnt_we,
  output logic [8:0]  cnt_addr,
  output logic [31:0] cnt_wdata,
  output logic [31:0] cnt_wmask,
  input  logic [31:0] cnt_rdata,

  input  logic        cnt_req,
  input  logic [8:0]  cnt_req_addr,
  output logic        cnt_ack,
  output logic [31:0] cnt_ack_rdata,

  output logic        vc_valid,
  output logic [8:0]  vc_addr,
  output logic [7:0]  vc_data,
  output logic        vc_start,
  output logic        vc_restart,
  output logic        vc_ais,
  output logic [1:0]  vc_tu_type,

  output logic        alarm_set,
  output logic [8:0]  alarm_addr,
  output logic [4:0]  alarm_kinds
);

  localparam logic [2:0] KIND_PAYLOAD = 3'd0;
  localparam logic [2:0] KIND_V1      = 3'd1;
  localparam logic [2:0] KIND_V2      = 3'd2;
  localparam logic [2:0] KIND_V3      = 3'd3;

  localparam logic [1:0] TYPE_TU11 = 2'd1;
  localparam logic [1:0] TYPE_TU3  = 2'd2;

  localparam logic [1:0] STATE_NORM = 2'b01;

  localparam logic [1:0] JUSTIFY_NONE = 2'b00;
  localparam logic [1:0] JUSTIFY_INC  = 2'b01;
  localparam logic [1:0] JUSTIFY_DEC  = 2'b10;
  localparam logic [1:0] JUSTIFY_HOLD = 2'b11;

  // Positive opportunity and last pointer value per type
  localparam logic [9:0] OPPORTUNITY_TU12 = 10'd35;
  localparam logic [9:0] OPPORTUNITY_TU11 = 10'd26;
  localparam logic [9:0] OPPORTUNITY_TU3  = 10'd0;
  localparam logic [9:0] LAST_TU12        = 10'd139;
  localparam logic [9:0] LAST_TU11        = 10'd103;
  localparam logic [9:0] LAST_TU3         = 10'd764;

  // R3 BYTE
  logic        r3_valid;
  logic [8:0]  r3_addr;
  logic [2:0]  r3_kind;
  logic [1:0]  r3_tu_type;
  logic [9:0]  r3_pos;
  logic [7:0]  r3_data;
  logic [9:0]  r3_opportunity;
  logic [7:0]  r3_low_limit;

  // R4 BYTE
  logic        r4_valid;
  logic [8:0]  r4_addr;
  logic [1:0]  r4_tu_type;
  logic [9:0]  r4_pos;
  logic [7:0]  r4_data;
  logic        r4_payload;
  logic        r4_v1;
  logic        r4_v2;
  logic        r4_v3;
  logic        r4_tu11;
  logic        r4_tu3;
  logic [1:0]  r4_parity;
  logic        r4_at_opportunity;
  logic        r4_all_ones;
  logic        r4_in_range;
  logic        r4_label_mismatch;

  // TYPE CHANGES
  logic [383:0] retyped;                    // per address, ptr is stale until its next byte
  logic         r4_retyped;
  logic [383:0] restart_due;                // per address, a restart at its next byte
  logic         r4_due;
  logic [31:0]  ptr_word;

  // PTR AND POH FIELDS
  logic [9:0]  active;
  logic [1:0]  state;
  logic [2:0]  event_count;
  logic [1:0]  new_count;
  logic [1:0]  ais_count;
  logic        guard;
  logic [7:0]  stored_v1;
  logic [1:0]  justification;
  logic [1:0]  accumulator;
  logic [9:0]  candidate;
  logic [2:0]  rdi_count;
  logic        rdi_state;
  logic [2:0]  label_count;
  logic        label_state;
  logic [2:0]  last_label;
  logic [1:0]  pending_bip;
  logic [1:0]  pending_rei;
  logic [1:0]  pending_increment;
  logic [1:0]  pending_decrement;
  logic        accumulator_valid;

  // R4 RESULTS
  logic        in_norm;
  logic [9:0]  opportunity;
  logic [9:0]  last_value;
  logic [9:0]  active_plus;
  logic [9:0]  active_minus;
  logic        stuff;
  logic        v3_data;
  logic        vc_byte;
  logic        held;
  logic        start;
  logic        overhead_check;
  logic [9:0]  active_after;
  logic [1:0]  state_after;
  logic [1:0]  accumulator_after;
  logic        accumulator_valid_after;
  logic        restart;
  logic        poh_write;
  logic [31:0] ptr_next;
  logic [31:0] poh_next;
  logic [4:0]  kinds;

  logic [1:0]  pointer_state;
  logic [9:0]  pointer_active;
  logic [2:0]  pointer_event_count;
  logic [1:0]  pointer_new_count;
  logic [1:0]  pointer_ais_count;
  logic        pointer_guard;
  logic [1:0]  pointer_justification;
  logic [9:0]  pointer_candidate;
  logic        pointer_accept;
  logic        pointer_ndf_accept;
  logic        pointer_increment;
  logic        pointer_decrement;
  logic        pointer_lop_entered;
  logic        pointer_ais_entered;

  logic [2:0]  overhead_rdi_count;
  logic        overhead_rdi_state;
  logic [2:0]  overhead_label_count;
  logic        overhead_label_state;
  logic [2:0]  overhead_last_label;
  logic [1:0]  overhead_pending_bip;
  logic [1:0]  overhead_pending_rei;
  logic        overhead_rdi_raised;
  logic        overhead_label_raised;

  // R5 WRITE-BACK
  logic        ptr_write_q;
  logic        poh_write_q;
  logic [8:0]  write_addr_q;
  logic [31:0] ptr_wdata_q;
  logic [31:0] poh_wdata_q;
  logic        vc_valid_q;
  logic        vc_start_q;
  logic        vc_restart_q;
  logic        vc_ais_q;
  logic [7:0]  vc_data_q;
  logic [1:0]  vc_tu_type_q;
  logic [4:0]  alarm_kinds_q;

  // DRAIN
  logic        drain_enable;
  logic        drain_want;
  logic [8:0]  drain_addr;
  logic        drain_grant;

  // R2 MEMORY READS
  // The scanner reads ptr and the drain reads poh only in cycles without a receive byte.
  assign ptr_a_en   = dec_valid | scan_ptr_en;
  assign ptr_a_addr = scan_ptr_en ? scan_ptr_addr : dec_addr;

  // The drain must not read the word that port B writes in the same cycle.
  assign drain_grant = drain_want & rx_free & ~(poh_write_q & (write_addr_q == drain_addr));

  assign poh_a_en   = dec_valid | drain_grant;
  assign poh_a_addr = dec_valid ? dec_addr : drain_addr;

  // R3 STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    r3_addr    <= dec_addr;
    r3_kind    <= dec_kind;
    r3_tu_type <= dec_tu_type;
    r3_pos     <= dec_pos;
    r3_data    <= dec_data;
  end

  always_comb begin
    case (r3_tu_type)
      TYPE_TU11: begin
        r3_opportunity = OPPORTUNITY_TU11;
        r3_low_limit   = LAST_TU11[7:0];
      end
      TYPE_TU3: begin
        r3_opportunity = OPPORTUNITY_TU3;
        r3_low_limit   = LAST_TU3[7:0];
      end
      default: begin
        r3_opportunity = OPPORTUNITY_TU12;
        r3_low_limit   = LAST_TU12[7:0];
      end
    endcase
  end

  // R4 STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= r3_valid;
    end
  end

  always_ff @(posedge clk) begin
    r4_addr           <= r3_addr;
    r4_tu_type        <= r3_tu_type;
    r4_pos            <= r3_pos;
    r4_data           <= r3_data;
    r4_payload        <= (r3_kind == KIND_PAYLOAD);
    r4_v1             <= (r3_kind == KIND_V1);
    r4_v2             <= (r3_kind == KIND_V2);
    r4_v3             <= (r3_kind == KIND_V3);
    r4_tu11           <= (r3_tu_type == TYPE_TU11);
    r4_tu3            <= (r3_tu_type == TYPE_TU3);
    r4_parity         <= {r3_data[7] ^ r3_data[5] ^ r3_data[3] ^ r3_data[1],
                          r3_data[6] ^ r3_data[4] ^ r3_data[2] ^ r3_data[0]};
    r4_at_opportunity <= (r3_pos == r3_opportunity);
    r4_all_ones       <= (r3_data == 8'hFF);
    r4_in_range       <= (r3_data <= r3_low_limit);
    r4_label_mismatch <= (r3_data[3:1] != label);
    r4_retyped        <= retyped[r3_addr];
    r4_due            <= restart_due[r3_addr];
  end

  // TYPE CHANGES
  // A tributary whose type changed takes the zero word (LOP) at its next byte. The mark is
  // looked up in R3, so a byte of the old type already in R3 or R4 neither takes nor clears it.
  // A preload written after the mode change is kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retyped <= '0;
    end else begin
      if (r4_valid && r4_retyped) begin
        retyped[r4_addr] <= 1'b0;
      end
      if (ptr_loaded) begin
        retyped[ptr_loaded_addr] <= 1'b0;
      end
      for (int g = 0; g < 12; g++) begin
        for (int k = 0; k < 7; k++) begin
          if (type_change[7 * g + k]) begin
            retyped[32 * g + 4 * k +: 4] <= 4'b1111;
          end
        end
      end
    end
  end

  // RESTARTS DUE
  // Every tributary of a VC that leaves the hunt, or of a TUG-2 whose mode hold ends, restarts at its
  // next byte. A flag per address cannot alias the way a short epoch count can when an address gets
  // no byte across several hunts. The sweep writes every poh word, so the flags start again with it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_due <= '0;
    end else if (!init_done) begin
      restart_due <= '0;
    end else begin
      if (r4_valid && r4_due) begin
        restart_due[r4_addr] <= 1'b0;
      end
      for (int g = 0; g < 12; g++) begin
        for (int k = 0; k < 7; k++) begin
          if (hunt_exit[g] || hold_end[7 * g + k]) begin
            restart_due[32 * g + 4 * k +: 4] <= 4'b1111;
          end
        end
      end
    end
  end

  assign ptr_word = r4_retyped ? 32'd0 : ptr_a_rdata;

  // WORD FIELDS
  assign active            = ptr_word[9:0];
  assign state             = ptr_word[11:10];
  assign event_count       = ptr_word[14:12];
  assign new_count         = ptr_word[16:15];
  assign ais_count         = ptr_word[18:17];
  assign guard             = ptr_word[19];
  assign stored_v1         = ptr_word[27:20];
  assign justification     = ptr_word[29:28];
  assign accumulator       = ptr_word[31:30];

  assign candidate         = poh_a_rdata[9:0];
  assign rdi_count         = poh_a_rdata[12:10];
  assign rdi_state         = poh_a_rdata[13];
  assign label_count       = poh_a_rdata[16:14];
  assign label_state       = poh_a_rdata[17];
  assign last_label        = poh_a_rdata[20:18];
  assign pending_bip       = poh_a_rdata[22:21];
  assign pending_rei       = poh_a_rdata[24:23];
  assign pending_increment = poh_a_rdata[26:25];
  assign pending_decrement = poh_a_rdata[28:27];
  assign accumulator_valid = poh_a_rdata[31];

  // JUSTIFICATION STEPS
  always_comb begin
    if (r4_tu3) begin
      opportunity = OPPORTUNITY_TU3;
      last_value  = LAST_TU3;
    end else if (r4_tu11) begin
      opportunity = OPPORTUNITY_TU11;
      last_value  = LAST_TU11;
    end else begin
      opportunity = OPPORTUNITY_TU12;
      last_value  = LAST_TU12;
    end
  end

  assign active_plus  = (active == last_value) ? 10'd0 : active + 10'd1;
  assign active_minus = (active == 10'd0) ? last_value : active - 10'd1;

  // BYTE CLASSIFICATION
  // The pointer moves at the opportunity itself, so the V5 after it is found at the new value.
  assign in_norm      = (state == STATE_NORM);
  assign stuff        = r4_payload & in_norm & (justification == JUSTIFY_INC) & r4_at_opportunity;
  assign v3_data      = r4_v3 & in_norm & (justification == JUSTIFY_DEC);
  assign vc_byte      = (r4_payload & in_norm & ~stuff) | v3_data;
  assign held         = (justification == JUSTIFY_HOLD);

  // A decrement from the opportunity puts V5 into V3 itself.
  assign start = (r4_payload & in_norm & ~stuff & ~held & (r4_pos == active))
               | (v3_data & (active == opportunity));

  assign overhead_check = start & ~r4_tu3;

  // POINTER EVALUATION
  tpp_ptrint_pointer u_pointer (
    .tu11               (r4_tu11),
    .tu3                (r4_tu3),
    .v1                 (stored_v1),
    .v2                 (r4_data),
    .v2_all_ones        (r4_all_ones),
    .v2_in_range        (r4_in_range),
    .state              (state),
    .active             (active),
    .event_count        (event_count),
    .new_count          (new_count),
    .ais_count          (ais_count),
    .guard              (guard),
    .justification      (justification),
    .candidate          (candidate),
    .state_next         (pointer_state),
    .active_next        (pointer_active),
    .event_count_next   (pointer_event_count),
    .new_count_next     (pointer_new_count),
    .ais_count_next     (pointer_ais_count),
    .guard_next         (pointer_guard),
    .justification_next (pointer_justification),
    .candidate_next     (pointer_candidate),
    .accept             (pointer_accept),
    .ndf_accept         (pointer_ndf_accept),
    .increment          (pointer_increment),
    .decrement          (pointer_decrement),
    .lop_entered        (pointer_lop_entered),
    .ais_entered        (pointer_ais_entered)
  );

  // PATH OVERHEAD CHECKS
  // BIP-2 is checked from the second V5 after a restart, when the accumulator covers a whole multiframe.
  tpp_ptrint_overhead u_overhead (
    .v5_bip           (r4_data[7:6]),
    .v5_rei           (r4_data[5]),
    .v5_label         (r4_data[3:1]),
    .v5_rdi           (r4_data[0]),
    .label_mismatch   (r4_label_mismatch),
    .parity           (accumulator),
    .parity_check     (accumulator_valid & ~r4_due),
    .rdi_count        (rdi_count),
    .rdi_state        (rdi_state),
    .label_count      (label_count),
    .label_state      (label_state),
    .last_label       (last_label),
    .pending_bip      (pending_bip),
    .pending_rei      (pending_rei),
    .rdi_count_next   (overhead_rdi_count),
    .rdi_state_next   (overhead_rdi_state),
    .label_count_next (overhead_label_count),
    .label_state_next (overhead_label_state),
    .last_label_next  (overhead_last_label),
    .pending_bip_next (overhead_pending_bip),
    .pending_rei_next (overhead_pending_rei),
    .rdi_raised       (overhead_rdi_raised),
    .label_raised     (overhead_label_raised)
  );

  // NEXT PTR WORD
  always_comb begin
    if (r4_v2) begin
      active_after = pointer_active;
    end else if (stuff) begin
      active_after = active_plus;
    end else if (v3_data) begin
      active_after = active_minus;
    end else begin
      active_after = active;
    end
  end

  assign state_after = r4_v2 ? pointer_state : state;

  always_comb begin
    if (start) begin
      accumulator_after = r4_parity;
    end else if (vc_byte) begin
      accumulator_after = accumulator ^ r4_parity;
    end else begin
      accumulator_after = accumulator;
    end
  end

  always_comb begin
    ptr_next        = ptr_word;
    ptr_next[9:0]   = active_after;
    ptr_next[11:10] = state_after;
    ptr_next[31:30] = accumulator_after;
    if (r4_v1) begin
      ptr_next[27:20] = r4_data;
    end
    if (r4_v2) begin
      ptr_next[14:12] = pointer_event_count;
      ptr_next[16:15] = pointer_new_count;
      ptr_next[18:17] = pointer_ais_count;
      ptr_next[19]    = pointer_guard;
      ptr_next[29:28] = pointer_justification;
    end
    if (r4_v3 & held) begin
      ptr_next[29:28] = JUSTIFY_NONE;
    end
  end

  // NEXT POH WORD
  assign restart = r4_due | (r4_v2 & pointer_accept);

  always_comb begin
    if (start) begin
      accumulator_valid_after = 1'b1;
    end else if (restart) begin
      accumulator_valid_after = 1'b0;
    end else begin
      accumulator_valid_after = accumulator_valid;
    end
  end

  always_comb begin
    poh_next        = poh_a_rdata;
    poh_next[30:29] = 2'd0;
    poh_next[31]    = accumulator_valid_after;
    if (r4_v2) begin
      poh_next[9:0]   = pointer_candidate;
      poh_next[26:25] = pending_increment + {1'b0, pointer_increment};
      poh_next[28:27] = pending_decrement + {1'b0, pointer_decrement};
    end
    if (overhead_check) begin
      poh_next[12:10] = overhead_rdi_count;
      poh_next[13]    = overhead_rdi_state;
      poh_next[16:14] = overhead_label_count;
      poh_next[17]    = overhead_label_state;
      poh_next[20:18] = overhead_last_label;
      poh_next[22:21] = overhead_pending_bip;
      poh_next[24:23] = overhead_pending_rei;
    end
  end

  assign poh_write = r4_v2 | start | r4_due;

  // ALARM EVENTS
  assign kinds[0] = r4_v2 & pointer_lop_entered;
  assign kinds[1] = r4_v2 & pointer_ais_entered;
  assign kinds[2] = overhead_check & overhead_rdi_raised;
  assign kinds[3] = overhead_check & overhead_label_raised;
  assign kinds[4] = r4_v2 & pointer_ndf_accept;

  // R5 STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ptr_write_q   <= 1'b0;
      poh_write_q   <= 1'b0;
      vc_valid_q    <= 1'b0;
      vc_start_q    <= 1'b0;
      vc_restart_q  <= 1'b0;
      vc_ais_q      <= 1'b0;
      alarm_kinds_q <= 5'd0;
    end else begin
      ptr_write_q   <= r4_valid;
      poh_write_q   <= r4_valid & poh_write;
      vc_valid_q    <= r4_valid & vc_byte;
      vc_start_q    <= r4_valid & start;
      vc_restart_q  <= r4_valid & restart;
      vc_ais_q      <= r4_valid & (state_after != STATE_NORM);
      alarm_kinds_q <= {5{r4_valid}} & kinds;
    end
  end

  always_ff @(posedge clk) begin
    write_addr_q <= r4_addr;
    ptr_wdata_q  <= ptr_next;
    poh_wdata_q  <= poh_next;
    vc_data_q    <= r4_data;
    vc_tu_type_q <= r4_tu_type;
  end

  assign ptr_b_en    = ptr_write_q;
  assign ptr_b_addr  = write_addr_q;
  assign ptr_b_wdata = ptr_wdata_q;
  assign ptr_b_wmask = {32{1'b1}};

  assign poh_b_en    = poh_write_q;
  assign poh_b_addr  = write_addr_q;
  assign poh_b_wdata = poh_wdata_q;
  assign poh_b_wmask = {32{1'b1}};

  assign vc_valid    = vc_valid_q;
  assign vc_addr     = write_addr_q;
  assign vc_data     = vc_data_q;
  assign vc_start    = vc_start_q;
  assign vc_restart  = vc_restart_q;
  assign vc_ais      = vc_ais_q;
  assign vc_tu_type  = vc_tu_type_q;

  assign alarm_set   = |alarm_kinds_q;
  assign alarm_addr  = write_addr_q;
  assign alarm_kinds = alarm_kinds_q;

  // COUNTER DRAIN
  assign drain_enable = run & init_done;

  tpp_ptrint_drain u_drain (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (drain_enable),
    .poh_want      (drain_want),
    .poh_addr      (drain_addr),
    .poh_grant     (drain_grant),
    .poh_pending   (poh_a_rdata[28:21]),
    .cnt_en        (cnt_en),
    .cnt_we        (cnt_we),
    .cnt_addr      (cnt_addr),
    .cnt_wdata     (cnt_wdata),
    .cnt_wmask     (cnt_wmask),
    .cnt_rdata     (cnt_rdata),
    .cnt_req       (cnt_req),
    .cnt_req_addr  (cnt_req_addr),
    .cnt_ack       (cnt_ack),
    .cnt_ack_rdata (cnt_ack_rdata)
  );

endmodule
