// Transmit frame timing, byte assembly, parity and the forwarded transmit clock.
module tpp_txasm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [3:0]  au3,
  input  logic [11:0] tu3,
  input  logic [83:0] tu11,
  input  logic        tx_fs,

  // Requests to the elastic store, T0
  output logic        txr_valid,
  output logic [8:0]  txr_addr,
  output logic [2:0]  txr_kind,
  output logic [1:0]  txr_tu_type,
  output logic [9:0]  txr_pos,
  output logic        txr_slot_free,
  output logic [1:0]  tx_epoch,
  output logic [1:0]  tx_frame_phase,
  input  logic [7:0]  txb_data,         // T6

  output logic        txfs_moved,

  // Transmit bus
  output logic        tx_clk,
  output logic [15:0] tx_data,
  output logic [1:0]  tx_pl,
  output logic [1:0]  tx_c1j1,
  output logic        tx_par
);

  localparam int STORE_LATENCY = 6;

  localparam logic [2:0] CLASS_TRIB   = 3'd1;
  localparam logic [2:0] CLASS_NPI1   = 3'd2;
  localparam logic [2:0] CLASS_NPI2   = 3'd3;
  localparam logic [2:0] CLASS_C2     = 3'd4;
  localparam logic [2:0] CLASS_H4     = 3'd5;
  localparam logic [2:0] CLASS_B3     = 3'd6;
  localparam logic [2:0] CLASS_B3_VC4 = 3'd7;

  // FRAME COUNTERS
  logic [1:0]  slot;
  logic        word_low;
  logic [8:0]  column;
  logic [3:0]  row;
  logic [1:0]  column_mod3;
  logic [6:0]  column_div3;
  logic [1:0]  frame_phase;
  logic [1:0]  epoch;

  // BYTE CLASS, T0 TO T6
  logic [1:0]  t0_slot;
  logic [2:0]  t0_class;
  logic [3:0]  t0_group;
  logic        t0_pl;
  logic        t0_c1j1;
  logic [1:0]  delay_slot  [STORE_LATENCY];
  logic [2:0]  delay_class [STORE_LATENCY];
  logic [3:0]  delay_group [STORE_LATENCY];
  logic        delay_pl    [STORE_LATENCY];
  logic        delay_c1j1  [STORE_LATENCY];
  logic [1:0]  delay_phase [STORE_LATENCY];
  logic [1:0]  t6_slot;
  logic [2:0]  t6_class;
  logic [3:0]  t6_group;
  logic        t6_pl;
  logic        t6_c1j1;
  logic [1:0]  t6_phase;

  // ASSEMBLY
  logic [95:0] path_parity;             // BIP-8 per group, this frame
  logic [95:0] path_parity_last;        // BIP-8 per group, previous frame
  logic [7:0]  group_parity;
  logic [7:0]  vc4_parity;
  logic        frame_first;
  logic [7:0]  byte_out;
  logic        lane_parity;
  logic [7:0]  lane0_data;
  logic        lane0_pl;
  logic        lane0_c1j1;
  logic        lane0_parity;
  logic [20:0] word_q;                  // data, pl, c1j1, parity

  // TRANSMIT CLOCK
  logic        divider_q;
  logic        tx_clk_net;

  // FRAME TIMING
  tpp_txasm_frame u_frame (
    .clk         (clk),
    .rst_n       (rst_n),
    .tx_fs       (tx_fs),
    .slot        (slot),
    .word_low    (word_low),
    .column      (column),
    .row         (row),
    .column_mod3 (column_mod3),
    .column_div3 (column_div3),
    .frame_phase (frame_phase),
    .epoch       (epoch),
    .moved       (txfs_moved)
  );

  // BYTE MAP AND REQUESTS
  tpp_txasm_map u_map (
    .clk            (clk),
    .rst_n          (rst_n),
    .run            (run),
    .au3            (au3),
    .tu3            (tu3),
    .tu11           (tu11),
    .slot           (slot),
    .word_low       (word_low),
    .column         (column),
    .row            (row),
    .column_mod3    (column_mod3),
    .column_div3    (column_div3),
    .frame_phase    (frame_phase),
    .epoch          (epoch),
    .txr_valid      (txr_valid),
    .txr_addr       (txr_addr),
    .txr_kind       (txr_kind),
    .txr_tu_type    (txr_tu_type),
    .txr_pos        (txr_pos),
    .txr_slot_free  (txr_slot_free),
    .tx_epoch       (tx_epoch),
    .tx_frame_phase (tx_frame_phase),
    .byte_slot      (t0_slot),
    .byte_class     (t0_class),
    .byte_group     (t0_group),
    .byte_pl        (t0_pl),
    .byte_c1j1      (t0_c1j1)
  );

  // CLASS DELAY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STORE_LATENCY; stage++) begin
        delay_slot[stage] <= 2'd2;
      end
    end else begin
      delay_slot[0] <= t0_slot;
      for (int stage = 1; stage < STORE_LATENCY; stage++) begin
        delay_slot[stage] <= delay_slot[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_class[0] <= t0_class;
    delay_group[0] <= t0_group;
    delay_pl[0]    <= t0_pl;
    delay_c1j1[0]  <= t0_c1j1;
    delay_phase[0] <= tx_frame_phase;
    for (int stage = 1; stage < STORE_LATENCY; stage++) begin
      delay_class[stage] <= delay_class[stage-1];
      delay_group[stage] <= delay_group[stage-1];
      delay_pl[stage]    <= delay_pl[stage-1];
      delay_c1j1[stage]  <= delay_c1j1[stage-1];
      delay_phase[stage] <= delay_phase[stage-1];
    end
  end

  assign t6_slot  = delay_slot[STORE_LATENCY-1];
  assign t6_class = delay_class[STORE_LATENCY-1];
  assign t6_group = delay_group[STORE_LATENCY-1];
  assign t6_pl    = delay_pl[STORE_LATENCY-1];
  assign t6_c1j1  = delay_c1j1[STORE_LATENCY-1];
  assign t6_phase = delay_phase[STORE_LATENCY-1];

  // T6 BYTE
  always_comb begin
    group_parity = 8'd0;
    vc4_parity   = 8'd0;
    for (int group = 0; group < 12; group++) begin
      if (t6_group == group[3:0]) begin
        group_parity = path_parity_last[8*group +: 8];
      end
    end
    for (int au = 0; au < 4; au++) begin
      if (t6_group == 4'(3 * au)) begin
        vc4_parity = path_parity_last[24*au +: 8] ^ path_parity_last[24*au + 8 +: 8] ^ path_parity_last[24*au + 16 +: 8];
      end
    end
  end

  // H4 announces the phase of the next frame. It takes the phase that travelled with the byte,
  // because a realign can step the counter's phase while H4 bytes are still in the pipeline.
  always_comb begin
    case (t6_class)
      CLASS_TRIB:   byte_out = txb_data;
      CLASS_NPI1:   byte_out = 8'h93;
      CLASS_NPI2:   byte_out = 8'he0;
      CLASS_C2:     byte_out = 8'h02;
      CLASS_H4:     byte_out = {6'd0, t6_phase + 2'd1};
      CLASS_B3:     byte_out = group_parity;
      CLASS_B3_VC4: byte_out = vc4_parity;
      default:      byte_out = 8'h00;
    endcase
  end

  assign frame_first = (t6_slot == 2'd0) & t6_c1j1 & ~t6_pl;
  assign lane_parity = ^{byte_out, t6_pl, t6_c1j1};

  // PATH PARITY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_parity      <= 96'd0;
      path_parity_last <= 96'd0;
    end else if (frame_first) begin
      path_parity_last <= path_parity;
      path_parity      <= 96'd0;
    end else if (t6_pl & (t6_slot != 2'd2)) begin
      for (int group = 0; group < 12; group++) begin
        if (t6_group == group[3:0]) begin
          path_parity[8*group +: 8] <= path_parity[8*group +: 8] ^ byte_out;
        end
      end
    end
  end

  // WORD ASSEMBLY
  always_ff @(posedge clk) begin
    if (t6_slot == 2'd0) begin
      lane0_data   <= byte_out;
      lane0_pl     <= t6_pl;
      lane0_c1j1   <= t6_c1j1;
      lane0_parity <= lane_parity;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q    <= 21'd1;
      divider_q <= 1'b0;
    end else begin
      if (t6_slot == 2'd1) begin
        word_q <= {lane0_data, byte_out, lane0_pl, t6_pl, lane0_c1j1, t6_c1j1, ~(lane0_parity ^ lane_parity)};
      end
      divider_q <= (t6_slot == 2'd1);
    end
  end

  // TRANSMIT CLOCK
  // The divided clock is defined on this cell's output, which drives the pad and the output registers.
  sg13g2_buf_8 u_txclk_gate (
    .A(divider_q),
    .X(tx_clk_net)
  );

  assign tx_clk = tx_clk_net;

  // OUTPUT REGISTERS
  // Loaded on the falling edge of tx_clk, one clk cycle after word_q, so the bus changes
  // where tx_clk falls and the receiver samples two clk cycles later on the rising edge.
  always_ff @(negedge tx_clk_net or negedge rst_n) begin
    if (!rst_n) begin
      tx_data <= 16'd0;
      tx_pl   <= 2'd0;
      tx_c1j1 <= 2'd0;
      tx_par  <= 1'b1;
    end else begin
      tx_data <= word_q[20:5];
      tx_pl   <= word_q[4:3];
      tx_c1j1 <= word_q[2:1];
      tx_par  <= word_q[0];
    end
  end

endmodule
