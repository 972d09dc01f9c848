// Transmit frame counters, aligned to the frame sync in whole words.
module tpp_txasm_frame (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       tx_fs,

  output logic [1:0] slot,          // 0 lane 0, 1 lane 1, 2 free
  output logic       word_low,      // word bit 0
  output logic [8:0] column,        // byte of the STM-1 row, m
  output logic [3:0] row,
  output logic [1:0] column_mod3,   // m mod 3
  output logic [6:0] column_div3,   // (m - 9) div 3 from m = 9 on
  output logic [1:0] frame_phase,   // multiframe phase of this frame
  output logic [1:0] epoch,
  output logic       moved          // pulse on a realign
);

  // The frame sync is expected in word 5 of the frame, so that word 0 reaches the bus
  // near the sync edge.
  localparam logic [12:0] EXPECTED_WORD = 13'd5;
  localparam logic [12:0] LAST_WORD     = 13'd4859;
  localparam logic [8:0]  H4_COLUMN     = 9'd9;    // first H4 word, row 5

  logic        sync_level;
  logic        sync_last;
  logic        sync_edge;
  logic        aligned;
  logic        align_pending;
  logic        align_now;
  logic        load;
  logic [12:0] word_count;
  logic [12:0] candidate;
  logic [1:0]  moved_count;
  logic [13:0] candidate_distance;
  logic        candidate_near;
  logic        on_time;
  logic        confirm;
  logic        word_end;
  logic        realign_pending;
  logic [12:0] realign_word;            // last word of the old frame
  logic        realign_load;
  logic        h4_sent;

  // FRAME SYNC
  tpp_sync #(.WIDTH(1)) u_txfs_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tx_fs),
    .q     (sync_level)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_last <= 1'b0;
    end else begin
      sync_last <= sync_level;
    end
  end

  assign sync_edge = sync_level & ~sync_last;

  // MOVE DETECTION
  // An alignment can leave the edge on an outer cycle of the expected word, so the window
  // reaches one cycle into each neighbour word to keep a one-cycle dither on time.
  assign on_time            = (word_count == EXPECTED_WORD)
                            | ((word_count == EXPECTED_WORD - 13'd1) & (slot == 2'd2))
                            | ((word_count == EXPECTED_WORD + 13'd1) & (slot == 2'd0));
  assign candidate_distance = {1'b0, word_count} - {1'b0, candidate};
  assign candidate_near     = (candidate_distance == 14'd0)
                            | (candidate_distance == 14'd1)
                            | (candidate_distance == 14'h3fff)
                            | (candidate_distance == 14'd4859)
                            | (candidate_distance == 14'(-4859));
  assign confirm            = sync_edge & aligned & ~on_time & (moved_count == 2'd2) & candidate_near;
  assign align_now          = (sync_edge & ~aligned) | align_pending;
  assign word_end           = (slot == 2'd2);
  assign load               = align_now & word_end;

  // A confirmed move takes effect one frame later, where the old count reaches the word before
  // the new word 0, so the new frame goes out whole with its C1. Only the old frame is cut short
  // or lengthened.
  assign realign_load = realign_pending & word_end & (word_count == realign_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned       <= 1'b0;
      align_pending <= 1'b0;
      moved_count   <= 2'd0;
      candidate     <= 13'd0;
      moved         <= 1'b0;
    end else begin
      align_pending <= align_now & ~word_end;
      moved         <= confirm;
      if (sync_edge) begin
        aligned <= 1'b1;
      end
      if (sync_edge & aligned) begin
        candidate <= word_count;
        if (on_time | confirm) begin
          moved_count <= 2'd0;
        end else if ((moved_count != 2'd0) & candidate_near) begin
          moved_count <= moved_count + 2'd1;
        end else begin
          moved_count <= 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      realign_pending <= 1'b0;
      realign_word    <= 13'd0;
    end else if (confirm) begin
      realign_pending <= 1'b1;
      realign_word    <= (word_count >= EXPECTED_WORD + 13'd1) ? word_count - EXPECTED_WORD - 13'd1
                                                               : word_count + LAST_WORD - EXPECTED_WORD;
    end else if (realign_load) begin
      realign_pending <= 1'b0;
    end
  end

  // COUNTERS
  // The phase steps at a cut once the frame's first H4 word is out
  assign h4_sent = (row > 4'd5) | ((row == 4'd5) & (column >= H4_COLUMN));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot        <= 2'd0;
      word_low    <= 1'b0;
      column      <= 9'd0;
      row         <= 4'd0;
      column_mod3 <= 2'd0;
      column_div3 <= 7'd0;
      frame_phase <= 2'd0;
      word_count  <= 13'd0;
      epoch       <= 2'd0;
    end else begin
      slot <= word_end ? 2'd0 : slot + 2'd1;
      // The first alignment loads word 6 (row 0, m = 3) at once, so that frame goes out without
      // words 0 to 5. Unless the edge came in word 5, the free-running frame is cut, and the epoch
      // steps so that started tributaries realign.
      if (load) begin
        word_low    <= 1'b0;
        column      <= 9'd3;
        row         <= 4'd0;
        column_mod3 <= 2'd0;
        column_div3 <= 7'd0;
        word_count  <= EXPECTED_WORD + 13'd1;
        if (word_count != EXPECTED_WORD) begin
          epoch <= epoch + 2'd1;
        end
        if (h4_sent) begin
          frame_phase <= frame_phase + 2'd1;
        end
      end else if (realign_load) begin
        word_low    <= 1'b0;
        column      <= 9'd0;
        row         <= 4'd0;
        column_mod3 <= 2'd0;
        column_div3 <= 7'd0;
        word_count  <= 13'd0;
        epoch       <= epoch + 2'd1;
        if (h4_sent) begin
          frame_phase <= frame_phase + 2'd1;
        end
      end else if (word_end) begin
        word_low   <= ~word_low;
        word_count <= (word_count == LAST_WORD) ? 13'd0 : word_count + 13'd1;
        if (word_low) begin
          if (column == 9'd269) begin
            column      <= 9'd0;
            column_mod3 <= 2'd0;
            column_div3 <= 7'd0;
            if (row == 4'd8) begin
              row         <= 4'd0;
              frame_phase <= frame_phase + 2'd1;
            end else begin
              row <= row + 4'd1;
            end
          end else begin
            column      <= column + 9'd1;
            column_mod3 <= (column_mod3 == 2'd2) ? 2'd0 : column_mod3 + 2'd1;
            if ((column_mod3 == 2'd2) & (column >= 9'd9)) begin
              column_div3 <= column_div3 + 7'd1;
            end
          end
        end
      end
    end
  end

endmodule
