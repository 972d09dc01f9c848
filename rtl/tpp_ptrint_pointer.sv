// One evaluation of a received TU pointer word against the tributary's state.
module tpp_ptrint_pointer (
  input  logic       tu11,
  input  logic       tu3,
  input  logic [7:0] v1,
  input  logic [7:0] v2,
  input  logic       v2_all_ones,
  input  logic       v2_in_range,          // v2 within the low byte limit of the type

  input  logic [1:0] state,
  input  logic [9:0] active,
  input  logic [2:0] event_count,
  input  logic [1:0] new_count,
  input  logic [1:0] ais_count,
  input  logic       guard,
  input  logic [1:0] justification,
  input  logic [9:0] candidate,

  output logic [1:0] state_next,
  output logic [9:0] active_next,
  output logic [2:0] event_count_next,
  output logic [1:0] new_count_next,
  output logic [1:0] ais_count_next,
  output logic       guard_next,
  output logic [1:0] justification_next,
  output logic [9:0] candidate_next,

  output logic       accept,
  output logic       ndf_accept,
  output logic       increment,
  output logic       decrement,
  output logic       lop_entered,
  output logic       ais_entered
);

  localparam logic [1:0] STATE_LOP  = 2'b00;
  localparam logic [1:0] STATE_NORM = 2'b01;
  localparam logic [1:0] STATE_AIS  = 2'b10;

  localparam logic [1:0] JUSTIFY_NONE = 2'b00;
  localparam logic [1:0] JUSTIFY_INC  = 2'b01;
  localparam logic [1:0] JUSTIFY_DEC  = 2'b10;
  localparam logic [1:0] JUSTIFY_HOLD = 2'b11;

  // Three of five
  function automatic logic majority(input logic [4:0] bits);
    majority = (bits[0] & bits[1] & bits[2])
             | (bits[0] & bits[1] & bits[3])
             | (bits[0] & bits[1] & bits[4])
             | (bits[0] & bits[2] & bits[3])
             | (bits[0] & bits[2] & bits[4])
             | (bits[0] & bits[3] & bits[4])
             | (bits[1] & bits[2] & bits[3])
             | (bits[1] & bits[2] & bits[4])
             | (bits[1] & bits[3] & bits[4])
             | (bits[2] & bits[3] & bits[4]);
  endfunction

  logic [9:0] value;
  logic [3:0] ndf_mismatch;
  logic       ndf_enabled;
  logic       ndf_normal;
  logic       ss_correct;
  logic       in_range;
  logic       ais_indication;
  logic [9:0] difference;
  logic       i_inverted;
  logic       d_inverted;
  logic       in_norm;
  logic       normal_pointer;
  logic       valid_pointer;
  logic       norm_point;
  logic       ndf_point;
  logic       new_point;
  logic       invalid_point;
  logic       counting_ndf;
  logic       same_candidate;
  logic       new_reached;
  logic       count_full;
  logic       lop_by_count;
  logic       ais_reached;

  // POINTER WORD DECODE
  assign value = {v1[1:0], v2};

  assign ndf_mismatch = v1[7:4] ^ 4'b1001;
  assign ndf_enabled  = (ndf_mismatch == 4'b0000)
                      | (ndf_mismatch == 4'b0001)
                      | (ndf_mismatch == 4'b0010)
                      | (ndf_mismatch == 4'b0100)
                      | (ndf_mismatch == 4'b1000);
  assign ndf_normal   = (ndf_mismatch == 4'b1111)
                      | (ndf_mismatch == 4'b1110)
                      | (ndf_mismatch == 4'b1101)
                      | (ndf_mismatch == 4'b1011)
                      | (ndf_mismatch == 4'b0111);

  assign ss_correct = (v1[3:2] == {1'b1, tu11});

  // TU-3 range is 0 to 764 (0x2FC), the others end inside the low byte.
  assign in_range = tu3 ? (~v1[1] | (v1[1:0] == 2'b10 & v2_in_range))
                        : (v1[1:0] == 2'b00 & v2_in_range);

  assign ais_indication = (v1 == 8'hFF) & v2_all_ones;

  // INCREMENT AND DECREMENT VOTE
  assign difference = value ^ active;
  assign i_inverted = majority({difference[9], difference[7], difference[5], difference[3], difference[1]});
  assign d_inverted = majority({difference[8], difference[6], difference[4], difference[2], difference[0]});

  // EVENT CLASSIFICATION
  assign in_norm        = (state == STATE_NORM);
  assign normal_pointer = ndf_normal & ss_correct;
  assign increment      = normal_pointer & in_norm & ~guard & i_inverted & ~d_inverted;
  assign decrement      = normal_pointer & in_norm & ~guard & d_inverted & ~i_inverted;
  assign valid_pointer  = normal_pointer & in_range;
  assign norm_point     = valid_pointer & in_norm & (value == active);
  assign ndf_point      = ndf_enabled & ss_correct & in_range;
  assign new_point      = valid_pointer & ~norm_point & ~increment & ~decrement;

  // G.783 counts a new_point as an inv_point too, unless it is the third equal one.
  assign invalid_point  = (~ais_indication & ~ndf_point & ~valid_pointer & ~increment & ~decrement)
                        | (new_point & ~new_reached);

  // COUNTERS
  // New-pointer count 3 marks that the event count holds NDF_enable events, not invalid pointers.
  assign counting_ndf   = (new_count == 2'b11);
  assign same_candidate = (value == candidate) & (new_count[1] ^ new_count[0]);
  assign new_reached    = new_point & same_candidate & (new_count == 2'b10);
  assign count_full     = (event_count == 3'd7);
  assign lop_by_count   = count_full & ((invalid_point & ~counting_ndf) | (ndf_point & counting_ndf));
  assign ais_reached    = ais_indication & ais_count[1];

  always_comb begin
    new_count_next = 2'b00;
    if (new_point & ~new_reached) begin
      new_count_next = same_candidate ? new_count + 2'b01 : 2'b01;
    end else if (ndf_point) begin
      new_count_next = 2'b11;
    end
  end

  always_comb begin
    event_count_next = 3'd0;
    if (invalid_point) begin
      event_count_next = counting_ndf ? 3'd1 : event_count + 3'd1;
    end else if (ndf_point) begin
      event_count_next = counting_ndf ? event_count + 3'd1 : 3'd1;
    end
  end

  always_comb begin
    ais_count_next = 2'b00;
    if (ais_indication) begin
      ais_count_next = ais_count + {1'b0, ~(ais_count == 2'b11)};
    end
  end

  assign candidate_next = value;

  // STATE
  assign accept     = (ndf_point | new_reached) & ~lop_by_count;
  assign ndf_accept = ndf_point & ~lop_by_count;

  always_comb begin
    state_next = state;
    if (lop_by_count) begin
      state_next = STATE_LOP;
    end else if (ais_reached) begin
      state_next = STATE_AIS;
    end else if (accept) begin
      state_next = STATE_NORM;
    end
  end

  assign lop_entered = (state_next == STATE_LOP) & (state != STATE_LOP);
  assign ais_entered = (state_next == STATE_AIS) & (state != STATE_AIS);

  assign active_next = accept ? value : active;

  // A TU-3 pointer taken at H2 holds until H3, because row 1 still belongs to the old frame.
  always_comb begin
    justification_next = JUSTIFY_NONE;
    if (accept & tu3) begin
      justification_next = JUSTIFY_HOLD;
    end else if (increment) begin
      justification_next = JUSTIFY_INC;
    end else if (decrement) begin
      justification_next = JUSTIFY_DEC;
    end
  end

  // A TU-3 justification blocks the next two evaluations: the first sees the flag, the second the guard.
  assign guard_next = tu3 & (increment | decrement | (justification == JUSTIFY_INC) | (justification == JUSTIFY_DEC));

endmodule
