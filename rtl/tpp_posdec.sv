// Receive position decode: frame and VC counters, hunt and byte types.
module tpp_posdec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        init_done,
  input  logic [3:0]  au3,
  input  logic [11:0] tu3,
  input  logic [83:0] tu11,
  input  logic        rx_ready,
  input  logic        word_valid,
  input  logic [19:0] word,
  input  logic        parity_error,
  input  logic        overflow,
  output logic        word_pop,
  output logic        dec_valid,
  output logic [8:0]  dec_addr,
  output logic [2:0]  dec_kind,
  output logic [1:0]  dec_tu_type,
  output logic [9:0]  dec_pos,
  output logic [7:0]  dec_data,
  output logic        rx_free,
  output logic [11:0] hunt,
  output logic [11:0] hunt_exit,            // per group, its VC leaves the hunt
  output logic        rx_break,
  output logic [83:0] type_change           // per group and TUG-2, the tributary type changed
);

  localparam int FRAME_WORDS = 4860;

  localparam logic [1:0] COLUMN_PAYLOAD = 2'd0;
  localparam logic [1:0] COLUMN_POH = 2'd1;
  localparam logic [1:0] COLUMN_STUFF_A = 2'd2;  // VC-4 column 1
  localparam logic [1:0] COLUMN_STUFF_B = 2'd3;  // VC-4 column 2, STS-1 columns 29 and 58

  localparam logic [2:0] STATE_SYNC = 3'd0;
  localparam logic [2:0] STATE_WAIT_J1 = 3'd1;
  localparam logic [2:0] STATE_WAIT_H4 = 3'd2;
  localparam logic [2:0] STATE_CHECK_H4 = 3'd3;
  localparam logic [2:0] STATE_PHASED = 3'd4;

  localparam logic [2:0] KIND_PAYLOAD = 3'd0;
  localparam logic [1:0] TYPE_TU12 = 2'd0;
  localparam logic [1:0] TYPE_TU11 = 2'd1;
  localparam logic [1:0] TYPE_TU3 = 2'd2;

  // TU-12 offset of the first byte of a row: ((phase + 3) mod 4) * 35 + 4 * row - 1
  function automatic logic [9:0] base_tu12(input logic [3:0] row, input logic [1:0] phase);
    logic [1:0] block;
    block = phase + 2'd3;
    return 10'(block) * 10'd35 + {4'd0, row, 2'd0} - 10'd1;
  endfunction

  // TU-11 offset of the first byte of a row: ((phase + 3) mod 4) * 26 + 3 * row - 1
  function automatic logic [9:0] base_tu11(input logic [3:0] row, input logic [1:0] phase);
    logic [1:0] block;
    block = phase + 2'd3;
    return 10'(block) * 10'd26 + 10'(row) * 10'd3 - 10'd1;
  endfunction

  // TU-3 offset ahead of column 1: ((row + 7) mod 9) * 85 - 1, row 2 wraps to 1023
  function automatic logic [9:0] base_tu3(input logic [3:0] row);
    logic [3:0] rotated;
    rotated = (row >= 4'd2) ? row - 4'd2 : row + 4'd7;
    return 10'(rotated) * 10'd85 - 10'd1;
  endfunction

  logic        enable;
  logic        hard_break;
  logic        global_break;
  logic [3:0]  au3_change;
  logic [11:0] force_hunt;

  logic        word_q_valid;
  logic        word_q_payload;
  logic        word_q_bad;
  logic [1:0]  step;
  logic        first;
  logic        word_done;
  logic        load;
  logic        pop_q;
  logic        bad;

  logic [12:0] frame_word;
  logic [12:0] frame_word_now;
  logic [12:0] frame_word_next;
  logic [12:0] frame_word_step;
  logic [2:0]  frame_word_mod6;
  logic [2:0]  frame_word_mod6_now;
  logic [2:0]  frame_word_mod6_next;
  logic [2:0]  frame_word_mod6_step;
  logic        frame_locked;
  logic [3:0]  au_ready;
  logic        c1_mark;
  logic        c1_found;
  logic        c1_slip;

  logic [14:0] parity_history;
  logic [3:0]  parity_count;
  logic        parity_burst;

  logic [11:0] lane_select [2];             // index 0 is the lane in R1, index 1 waits
  logic [1:0]  lane_au [2];
  logic        lane_au3 [2];
  logic [3:0]  lane_group [2];
  logic        lane_pl [2];
  logic        lane_mark [2];
  logic [7:0]  lane_data [2];
  logic [11:0] load_select [2];
  logic [1:0]  load_au [2];
  logic        load_au3 [2];
  logic [3:0]  load_group [2];

  logic [3:0]  au3_shadow;
  logic [11:0] tu3_shadow;
  logic [6:0]  tu11_shadow [12];
  logic [11:0] group_changed;
  logic [11:0] shadow_load;
  logic [3:0]  carries_tug2_live;
  logic [3:0]  carries_tug2_shadow;
  logic [1:0]  type_now [84];
  logic [1:0]  type_next [84];

  logic [2:0]  vc_state [12];
  logic        vc_h4_miss [12];
  logic [1:0]  vc_phase [12];
  logic [3:0]  vc_row [12];
  logic [1:0]  vc_column [12];
  logic [2:0]  vc_tug2 [12];
  logic [3:0]  vc_c2 [12];
  logic [1:0]  vc4_tug3 [4];
  logic [6:0]  vc4_c3 [4];
  logic [11:0] set_tu11;
  logic [11:0] set_tu3;

  logic [11:0] select;
  logic [1:0]  au;
  logic        au_is_au3;
  logic [3:0]  group;
  logic        active;
  logic        force_lane;
  logic [11:0] vc_groups;

  logic [2:0]  sel_state;
  logic        sel_h4_miss;
  logic [1:0]  sel_phase;
  logic [3:0]  sel_row;
  logic [1:0]  sel_column;
  logic [2:0]  sel_tug2;
  logic [3:0]  sel_c2;
  logic [1:0]  sel_tug3;
  logic [6:0]  sel_c3;
  logic        sel_tu11;
  logic        sel_tu3;

  logic        aligned;
  logic        expect_j1;
  logic        j1_seen;
  logic        j1_take;
  logic        j1_expected;
  logic        jump_misplaced;
  logic        jump_missing;
  logic        h4_byte;
  logic        h4_match;
  logic [1:0]  h4_phase;
  logic [1:0]  phase_step;
  logic        vc_changed;
  logic        carries_live;
  logic        carries_shadow;

  logic [2:0]  next_state;
  logic        next_h4_miss;
  logic [1:0]  next_phase;
  logic        vc_exit;
  logic        load_shadow;

  logic [3:0]  row_step;
  logic [2:0]  tug2_step;
  logic [3:0]  c2_step;
  logic [3:0]  next_row;
  logic [1:0]  next_column;
  logic [2:0]  next_tug2;
  logic [3:0]  next_c2;
  logic [1:0]  next_tug3;
  logic [6:0]  next_c3;

  logic        tu3_path;
  logic        structure_ok;
  logic [1:0]  c2_mod3;
  logic [1:0]  c2_div3;
  logic [1:0]  tu;
  logic [1:0]  tu_column;
  logic [3:0]  address_group;

  logic        cur_valid;
  logic [8:0]  cur_addr;
  logic [2:0]  cur_kind;
  logic [1:0]  cur_type;
  logic [9:0]  cur_base;
  logic [6:0]  cur_addend;
  logic [7:0]  cur_data;
  logic [11:0] hunt_next;

  // BREAKS

  assign enable = run && init_done && rx_ready;
  assign au3_change = au3 ^ au3_shadow;
  assign hard_break = !enable || overflow || parity_burst;
  assign global_break = hard_break || c1_slip;

  for (genvar s = 0; s < 12; s++) begin : g_force
    assign force_hunt[s] = global_break || au3_change[s / 3];
  end

  // R0 POP

  assign first = word_q_valid && step == 2'd0;
  assign word_done = word_q_valid && (!word_q_payload || step == 2'd2);
  // Words are dropped while decoding is disabled, so RUN = 0 cannot overflow the FIFO.
  assign word_pop = word_valid && (!word_q_valid || word_done || !enable);
  assign load = word_pop && enable;
  assign bad = first ? parity_error : word_q_bad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q_valid <= 1'b0;
      word_q_payload <= 1'b0;
      word_q_bad <= 1'b0;
      step <= '0;
      pop_q <= 1'b0;
    end else begin
      pop_q <= word_pop;
      if (first) begin
        word_q_bad <= parity_error;
      end
      if (load) begin
        word_q_valid <= 1'b1;
        word_q_payload <= word[3] || word[2];
        step <= '0;
      end else begin
        word_q_valid <= word_q_valid && !word_done && enable;
        step <= step + 2'd1;
      end
    end
  end

  // FRAME COUNTER

  assign c1_mark = !lane_pl[0] && lane_mark[0];
  assign c1_found = first && !parity_error && c1_mark;
  assign c1_slip = first && !parity_error && frame_locked && (c1_mark != (frame_word == 13'd0));
  assign frame_word_step = (frame_word == 13'(FRAME_WORDS - 1)) ? 13'd0 : frame_word + 13'd1;
  assign frame_word_mod6_step = (frame_word_mod6 == 3'd5) ? 3'd0 : frame_word_mod6 + 3'd1;
  assign frame_word_now = c1_found ? 13'd0 : frame_word;
  assign frame_word_mod6_now = c1_found ? 3'd0 : frame_word_mod6;
  assign frame_word_next = c1_found ? 13'd1 : frame_word_step;
  assign frame_word_mod6_next = c1_found ? 3'd1 : frame_word_mod6_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_word <= '0;
      frame_word_mod6 <= '0;
    end else if (load) begin
      frame_word <= frame_word_next;
      frame_word_mod6 <= frame_word_mod6_next;
    end else begin
      frame_word <= frame_word_now;
      frame_word_mod6 <= frame_word_mod6_now;
    end
  end

  // A J1 is taken only after a C1/J0 since the last break. An AU whose mapping changed
  // waits for the next C1/J0 as well, because words already loaded carry the old set select.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_locked <= 1'b0;
      au_ready <= '0;
    end else if (hard_break) begin
      frame_locked <= 1'b0;
      au_ready <= '0;
    end else if (c1_found) begin
      frame_locked <= 1'b1;
      au_ready <= ~au3_change;
    end else if (c1_slip) begin
      frame_locked <= 1'b0;
      au_ready <= '0;
    end else begin
      au_ready <= au_ready & ~au3_change;
    end
  end

  // lane sets of the word being loaded
  for (genvar l = 0; l < 2; l++) begin : g_load_lane
    assign load_au[l] = {frame_word_mod6_next[0], l[0]};
    assign load_au3[l] = au3_shadow[load_au[l]];
    assign load_group[l] = 4'(load_au[l]) * 4'd3 + 4'(frame_word_mod6_next[2:1]);
    for (genvar s = 0; s < 12; s++) begin : g_select
      assign load_select[l][s] = load_au3[l] ? (load_group[l] == 4'(s)) : (4'(load_au[l]) * 4'd3 == 4'(s));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 2; l++) begin
        lane_select[l] <= '0;
        lane_au[l] <= '0;
        lane_au3[l] <= 1'b0;
        lane_group[l] <= '0;
        lane_pl[l] <= 1'b0;
        lane_mark[l] <= 1'b0;
        lane_data[l] <= '0;
      end
    end else if (load) begin
      for (int l = 0; l < 2; l++) begin
        lane_select[l] <= load_select[l];
        lane_au[l] <= load_au[l];
        lane_au3[l] <= load_au3[l];
        lane_group[l] <= load_group[l];
      end
      lane_pl[0] <= word[3];
      lane_pl[1] <= word[2];
      lane_mark[0] <= word[1];
      lane_mark[1] <= word[0];
      lane_data[0] <= word[19:12];
      lane_data[1] <= word[11:4];
    end else if (first) begin
      lane_select[0] <= lane_select[1];
      lane_au[0] <= lane_au[1];
      lane_au3[0] <= lane_au3[1];
      lane_group[0] <= lane_group[1];
      lane_pl[0] <= lane_pl[1];
      lane_mark[0] <= lane_mark[1];
      lane_data[0] <= lane_data[1];
    end
  end

  // PARITY BURST

  // A break is a fourth errored word within 16 consecutive words.
  assign parity_burst = pop_q && parity_error && parity_count >= 4'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_history <= '0;
      parity_count <= '0;
    end else if (pop_q) begin
      parity_history <= {parity_history[13:0], parity_error};
      parity_count <= parity_count + 4'(parity_error) - 4'(parity_history[14]);
    end
  end

  // MODE SHADOWS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      au3_shadow <= '0;
    end else begin
      au3_shadow <= au3;
    end
  end

  // A VC waiting for J1 decodes nothing, so its copies follow the registers at once. Mode
  // writes with RUN = 0 then reach the copies before a pointer preload over MEM.
  for (genvar g = 0; g < 12; g++) begin : g_mode
    assign shadow_load[g] = (active && load_shadow && vc_groups[g])
                          || (au3_shadow[g / 3] ? vc_state[g] : vc_state[g - g % 3]) == STATE_WAIT_J1;

    assign group_changed[g] = (!au3_shadow[g / 3] && tu3[g] != tu3_shadow[g])
                            || ((au3_shadow[g / 3] || !tu3[g]) && tu11[7 * g +: 7] != tu11_shadow[g]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tu3_shadow[g] <= 1'b0;
        tu11_shadow[g] <= '0;
      end else if (shadow_load[g]) begin
        tu3_shadow[g] <= tu3[g];
        tu11_shadow[g] <= tu11[7 * g +: 7];
      end
    end
  end

  // TRIBUTARY TYPES
  // Type per group and TUG-2 as the decode sees it (0 TU-12, 1 TU-11, 2 TU-3) and as it will
  // after this edge. A TU-3 group has no TUG-2, so each of its TUG-2 counts as type TU-3.
  for (genvar g = 0; g < 12; g++) begin : g_types
    logic tu3_next;
    logic [6:0] tu11_next;
    assign tu3_next = shadow_load[g] ? tu3[g] : tu3_shadow[g];
    assign tu11_next = shadow_load[g] ? tu11[7 * g +: 7] : tu11_shadow[g];
    for (genvar k = 0; k < 7; k++) begin : g_tug2
      assign type_now[7 * g + k] = (!au3_shadow[g / 3] && tu3_shadow[g]) ? 2'd2 : {1'b0, tu11_shadow[g][k]};
      assign type_next[7 * g + k] = (!au3[g / 3] && tu3_next) ? 2'd2 : {1'b0, tu11_next[k]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      type_change <= '0;
    end else begin
      for (int i = 0; i < 84; i++) begin
        type_change[i] <= type_next[i] != type_now[i];
      end
    end
  end

  for (genvar a = 0; a < 4; a++) begin : g_carries
    assign carries_tug2_live[a] = au3_shadow[a] || !(&tu3[3 * a +: 3]);
    assign carries_tug2_shadow[a] = au3_shadow[a] || !(&tu3_shadow[3 * a +: 3]);
  end

  // mode of the next byte of each set
  for (genvar s = 0; s < 12; s++) begin : g_set_mode
    if (s % 3 == 0) begin : g_vc4
      logic [1:0] tug3;
      logic [6:0] modes;
      logic       tu3_mode;
      assign tug3 = au3_shadow[s / 3] ? 2'd0 : vc4_tug3[s / 3];
      assign modes = (tug3 == 2'd2) ? tu11_shadow[s + 2] : (tug3 == 2'd1) ? tu11_shadow[s + 1] : tu11_shadow[s];
      assign tu3_mode = (tug3 == 2'd2) ? tu3_shadow[s + 2] : (tug3 == 2'd1) ? tu3_shadow[s + 1] : tu3_shadow[s];
      assign set_tu11[s] = modes[vc_tug2[s]];
      assign set_tu3[s] = !au3_shadow[s / 3] && tu3_mode;
    end else begin : g_sts1
      logic [6:0] modes;
      assign modes = tu11_shadow[s];
      assign set_tu11[s] = modes[vc_tug2[s]];
      assign set_tu3[s] = 1'b0;
    end
  end

  // R1 COUNTERS

  assign select = lane_select[0];
  assign au = lane_au[0];
  assign au_is_au3 = lane_au3[0];
  assign group = lane_group[0];
  assign active = enable && word_q_valid && word_q_payload && step != 2'd2 && lane_pl[0];
  assign force_lane = global_break || au3_change[au];

  always_comb begin
    sel_state = '0;
    sel_h4_miss = 1'b0;
    sel_phase = '0;
    sel_row = '0;
    sel_column = '0;
    sel_tug2 = '0;
    sel_c2 = '0;
    sel_tu11 = 1'b0;
    sel_tu3 = 1'b0;
    for (int s = 0; s < 12; s++) begin
      sel_state = sel_state | ({3{select[s]}} & vc_state[s]);
      sel_h4_miss = sel_h4_miss | (select[s] & vc_h4_miss[s]);
      sel_phase = sel_phase | ({2{select[s]}} & vc_phase[s]);
      sel_row = sel_row | ({4{select[s]}} & vc_row[s]);
      sel_column = sel_column | ({2{select[s]}} & vc_column[s]);
      sel_tug2 = sel_tug2 | ({3{select[s]}} & vc_tug2[s]);
      sel_c2 = sel_c2 | ({4{select[s]}} & vc_c2[s]);
      sel_tu11 = sel_tu11 | (select[s] & set_tu11[s]);
      sel_tu3 = sel_tu3 | (select[s] & set_tu3[s]);
    end
  end

  assign sel_tug3 = vc4_tug3[au];
  assign sel_c3 = vc4_c3[au];

  for (genvar g = 0; g < 12; g++) begin : g_vc_groups
    assign vc_groups[g] = au_is_au3 ? (group == 4'(g)) : (au == 2'(g / 3));
  end

  assign vc_changed = |(group_changed & vc_groups);
  assign carries_live = carries_tug2_live[au];
  assign carries_shadow = carries_tug2_shadow[au];

  // J1 and H4 checks
  // A word with a parity error is not trusted for its markers or H4, so the counters
  // run on as if the expected markers were there.
  assign aligned = sel_state != STATE_WAIT_J1;
  assign expect_j1 = sel_column == COLUMN_POH && sel_row == 4'd0;
  assign j1_seen = bad ? (aligned && expect_j1) : lane_mark[0];
  assign j1_take = j1_seen && (aligned || au_ready[au]);
  assign j1_expected = aligned && j1_seen && expect_j1;
  assign jump_misplaced = aligned && j1_seen && !expect_j1;
  assign jump_missing = aligned && !j1_seen && expect_j1;
  assign h4_byte = aligned && !bad && !j1_seen && sel_column == COLUMN_POH && sel_row == 4'd5;
  assign phase_step = sel_phase + 2'd1;
  assign h4_match = lane_data[0][1:0] == phase_step;
  assign h4_phase = lane_data[0][1:0] - 2'd1;

  // hunt state
  // In sync, one H4 that breaks the sequence is taken as an error and the phase runs on.
  // A second one in the next VC frame is a sequence jump.
  always_comb begin
    next_state = sel_state;
    next_h4_miss = 1'b0;
    next_phase = sel_phase;
    vc_exit = 1'b0;
    load_shadow = 1'b0;
    case (sel_state)
      STATE_SYNC: begin
        next_h4_miss = sel_h4_miss;
        if (jump_missing) begin
          next_state = STATE_WAIT_J1;
        end else if (jump_misplaced) begin
          next_state = STATE_WAIT_H4;
          load_shadow = 1'b1;
        end else if (j1_expected) begin
          next_phase = phase_step;
          load_shadow = 1'b1;
          if (vc_changed) begin
            next_state = STATE_WAIT_H4;
          end
        end else if (h4_byte && carries_shadow) begin
          if (h4_match) begin
            next_h4_miss = 1'b0;
          end else if (sel_h4_miss) begin
            next_state = STATE_CHECK_H4;
            next_phase = h4_phase;
            next_h4_miss = 1'b0;
          end else begin
            next_h4_miss = 1'b1;
          end
        end
      end
      STATE_WAIT_J1: begin
        if (j1_take) begin
          load_shadow = 1'b1;
          if (carries_live) begin
            next_state = STATE_WAIT_H4;
          end else begin
            next_state = STATE_SYNC;
            vc_exit = 1'b1;
          end
        end
      end
      default: begin
        if (jump_missing) begin
          next_state = STATE_WAIT_J1;
        end else if (jump_misplaced) begin
          next_state = STATE_WAIT_H4;
          load_shadow = 1'b1;
        end else if (j1_expected) begin
          next_phase = phase_step;
          load_shadow = 1'b1;
          if (!carries_live) begin
            next_state = STATE_SYNC;
            vc_exit = 1'b1;
          end else if (vc_changed) begin
            next_state = STATE_WAIT_H4;
          end else if (sel_state == STATE_PHASED && phase_step == 2'd0) begin
            next_state = STATE_SYNC;
            vc_exit = 1'b1;
          end
        end else if (h4_byte && carries_shadow) begin
          next_phase = h4_phase;
          if (sel_state == STATE_WAIT_H4) begin
            next_state = STATE_CHECK_H4;
          end else if (sel_state == STATE_CHECK_H4 && h4_match) begin
            next_state = STATE_PHASED;
          end else if (sel_state == STATE_PHASED && !h4_match) begin
            next_state = STATE_CHECK_H4;
          end
        end
      end
    endcase
  end

  // position of the next byte
  assign row_step = (sel_row == 4'd8) ? 4'd0 : sel_row + 4'd1;
  assign tug2_step = (sel_tug2 == 3'd6) ? 3'd0 : sel_tug2 + 3'd1;
  assign c2_step = (sel_tug2 == 3'd6) ? sel_c2 + 4'd1 : sel_c2;

  always_comb begin
    next_row = sel_row;
    next_column = sel_column;
    next_tug2 = '0;
    next_c2 = '0;
    next_tug3 = '0;
    next_c3 = '0;
    if (j1_take) begin
      next_row = '0;
      next_column = au_is_au3 ? COLUMN_PAYLOAD : COLUMN_STUFF_A;
    end else begin
      case (sel_column)
        COLUMN_POH: begin
          next_column = au_is_au3 ? COLUMN_PAYLOAD : COLUMN_STUFF_A;
        end
        COLUMN_STUFF_A: begin
          next_column = COLUMN_STUFF_B;
        end
        COLUMN_STUFF_B: begin
          next_column = COLUMN_PAYLOAD;
          next_tug2 = sel_tug2;
          next_c2 = sel_c2;
        end
        default: begin
          if (au_is_au3) begin
            if (sel_tug2 == 3'd6 && sel_c2 == 4'd11) begin
              next_row = row_step;
              next_column = COLUMN_POH;
            end else begin
              next_tug2 = tug2_step;
              next_c2 = c2_step;
              if (sel_tug2 == 3'd6 && (sel_c2 == 4'd3 || sel_c2 == 4'd7)) begin
                next_column = COLUMN_STUFF_B;
              end
            end
          end else begin
            if (sel_tug3 == 2'd2 && sel_c3 == 7'd85) begin
              next_row = row_step;
              next_column = COLUMN_POH;
            end else if (sel_tug3 == 2'd2) begin
              next_c3 = sel_c3 + 7'd1;
              next_tug2 = (sel_c3 >= 7'd2) ? tug2_step : sel_tug2;
              next_c2 = (sel_c3 >= 7'd2) ? c2_step : sel_c2;
            end else begin
              next_tug3 = sel_tug3 + 2'd1;
              next_c3 = sel_c3;
              next_tug2 = sel_tug2;
              next_c2 = sel_c2;
            end
          end
        end
      endcase
    end
  end

  // SET REGISTERS

  for (genvar s = 0; s < 12; s++) begin : g_set
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        vc_state[s] <= STATE_WAIT_J1;
        vc_h4_miss[s] <= 1'b0;
        vc_phase[s] <= '0;
      end else if (force_hunt[s]) begin
        vc_state[s] <= STATE_WAIT_J1;
        vc_h4_miss[s] <= 1'b0;
      end else if (active && select[s]) begin
        vc_state[s] <= next_state;
        vc_h4_miss[s] <= next_h4_miss;
        vc_phase[s] <= next_phase;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        vc_row[s] <= '0;
        vc_column[s] <= COLUMN_POH;
        vc_tug2[s] <= '0;
        vc_c2[s] <= '0;
      end else if (active && select[s]) begin
        vc_row[s] <= next_row;
        vc_column[s] <= next_column;
        vc_tug2[s] <= next_tug2;
        vc_c2[s] <= next_c2;
      end
    end

    assign hunt_exit[s] = active && vc_exit && !force_lane && vc_groups[s];
  end

  for (genvar a = 0; a < 4; a++) begin : g_vc4
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        vc4_tug3[a] <= '0;
        vc4_c3[a] <= '0;
      end else if (active && select[3 * a] && !au_is_au3) begin
        vc4_tug3[a] <= next_tug3;
        vc4_c3[a] <= next_c3;
      end
    end
  end

  // R1 DECODE

  assign tu3_path = !au_is_au3 && sel_tu3;
  assign structure_ok = au_is_au3 || (sel_tu3 ? (sel_c3 != 7'd0 || sel_row < 4'd3) : sel_c3 >= 7'd2);
  assign c2_div3 = (sel_c2 >= 4'd9) ? 2'd3 : (sel_c2 >= 4'd6) ? 2'd2 : (sel_c2 >= 4'd3) ? 2'd1 : 2'd0;
  assign c2_mod3 = 2'(sel_c2 - 4'(c2_div3) * 4'd3);
  assign tu = sel_tu11 ? sel_c2[1:0] : c2_mod3;
  assign tu_column = sel_tu11 ? sel_c2[3:2] : c2_div3;
  assign address_group = au_is_au3 ? group : 4'(au) * 4'd3 + 4'(sel_tug3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_addr <= '0;
      cur_kind <= '0;
      cur_type <= '0;
      cur_base <= '0;
      cur_addend <= '0;
      cur_data <= '0;
    end else begin
      cur_valid <= active && !force_lane && sel_state == STATE_SYNC && !j1_seen
                   && sel_column == COLUMN_PAYLOAD && structure_ok;
      cur_data <= lane_data[0];
      if (tu3_path) begin
        cur_addr <= {address_group, 5'd0};
        cur_kind <= (sel_c3 == 7'd0) ? sel_row[2:0] + 3'd1 : KIND_PAYLOAD;
        cur_type <= TYPE_TU3;
        cur_base <= base_tu3(sel_row);
        cur_addend <= sel_c3;
      end else begin
        cur_addr <= {address_group, sel_tug2, tu};
        cur_kind <= (sel_row == 4'd0 && tu_column == 2'd0) ? 3'(sel_phase) + 3'd1 : KIND_PAYLOAD;
        cur_type <= sel_tu11 ? TYPE_TU11 : TYPE_TU12;
        cur_base <= sel_tu11 ? base_tu11(sel_row, sel_phase) : base_tu12(sel_row, sel_phase);
        cur_addend <= 7'(tu_column);
      end
    end
  end

  // R2 OUTPUTS

  assign dec_valid = cur_valid;
  assign dec_addr = cur_addr;
  assign dec_kind = cur_kind;
  assign dec_tu_type = cur_type;
  assign dec_pos = cur_base + 10'(cur_addend);
  assign dec_data = cur_data;
  assign rx_free = !cur_valid;

  // HUNT STATUS

  for (genvar g = 0; g < 12; g++) begin : g_hunt
    assign hunt_next[g] = au3_shadow[g / 3] ? vc_state[g] != STATE_SYNC : vc_state[g - g % 3] != STATE_SYNC;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hunt <= '1;
      rx_break <= 1'b0;
    end else begin
      hunt <= hunt_next;
      rx_break <= |(hunt_next & ~hunt);
    end
  end

endmodule
