// Justification scanner: fill level and alarm state of one tributary per transmit slot.
module tpp_estore_scan (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,

  // Free receive cycles and the writes that share those memories
  input  logic        rx_free,
  input  logic        dec_valid,
  input  logic        wctx_write,
  input  logic [8:0]  wctx_write_addr,
  input  logic        ptr_write,
  input  logic [8:0]  ptr_write_addr,

  // Write context and pointer state reads
  output logic        scan_read,
  output logic [8:0]  scan_addr,
  input  logic [2:0]  wctx_word,          // committed word of the write offset
  input  logic [1:0]  wctx_restart,       // offer and restart pending
  input  logic        wctx_seq,
  input  logic [1:0]  ptr_state,

  // Read context, slot cycle 2
  input  logic        slot_free,
  input  logic        start_write,
  input  logic [8:0]  start_addr,
  output logic        rctx_read,
  output logic [8:0]  rctx_read_addr,
  input  logic [4:0]  rctx_offset,
  input  logic [1:0]  rctx_start,         // start request and acknowledge
  output logic        rctx_write,
  output logic [8:0]  rctx_write_addr,
  output logic [3:0]  rctx_write_data     // alarm seq, alarm, request
);

  localparam logic [1:0] STATE_NORM       = 2'b01;
  localparam logic [1:0] REQUEST_NONE     = 2'd0;
  localparam logic [1:0] REQUEST_POSITIVE = 2'd1;
  localparam logic [1:0] REQUEST_NEGATIVE = 2'd2;
  localparam logic [1:0] REQUEST_LOW      = 2'd3;

  // ADDRESS SEQUENCE
  logic [3:0] group;
  logic [2:0] tug2;
  logic [1:0] tu;

  // FIRST READ
  logic       first_wait1;
  logic       first_wait2;
  logic [8:0] first_addr1;
  logic [8:0] first_addr2;
  logic       first_full;
  logic [8:0] first_addr;
  logic [2:0] first_word;
  logic       first_seq;
  logic       first_alarm;

  // SECOND READ
  logic       second_issue;
  logic       second_wait1;
  logic       second_wait2;
  logic [8:0] second_addr;
  logic [2:0] second_word;
  logic       second_seq;
  logic       second_alarm;
  logic [4:0] fill;
  logic [1:0] request;

  // RECEIVE STALL
  logic [10:0] quiet_cycles;
  logic        stalled;

  // RESULT
  logic       result_full;
  logic       result_write;
  logic [8:0] result_addr;
  logic [3:0] result_data;

  assign scan_addr = {group, tug2, tu};

  // The read must not meet a write of the same word on the other port.
  assign scan_read = active & rx_free & ~dec_valid
                   & ~first_wait1 & ~first_wait2 & (~first_full | second_issue)
                   & ~(wctx_write & (wctx_write_addr == scan_addr))
                   & ~(ptr_write & (ptr_write_addr == scan_addr));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= 4'd0;
      tug2  <= 3'd0;
      tu    <= 2'd0;
    end else if (scan_read) begin
      tu <= tu + 2'd1;
      if (tu == 2'd3) begin
        tug2 <= (tug2 == 3'd6) ? 3'd0 : tug2 + 3'd1;
        if (tug2 == 3'd6) begin
          group <= (group == 4'd11) ? 4'd0 : group + 4'd1;
        end
      end
    end
  end

  // FIRST READ PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_wait1 <= 1'b0;
      first_wait2 <= 1'b0;
      first_full  <= 1'b0;
    end else if (!active) begin
      first_wait1 <= 1'b0;
      first_wait2 <= 1'b0;
      first_full  <= 1'b0;
    end else begin
      first_wait1 <= scan_read;
      first_wait2 <= first_wait1;
      first_full  <= first_wait2 | (first_full & ~second_issue);
    end
  end

  // A ring waiting for its start is reported like AIS, so the read side leaves the old ring
  // within one sweep of the restart.
  always_ff @(posedge clk) begin
    first_addr1 <= scan_addr;
    first_addr2 <= first_addr1;
    if (first_wait2) begin
      first_addr  <= first_addr2;
      first_word  <= wctx_word;
      first_seq   <= wctx_seq;
      first_alarm <= (ptr_state != STATE_NORM) | (|wctx_restart);
    end
  end

  // SECOND READ PIPELINE
  assign second_issue = slot_free & active & first_full & ~second_wait1 & ~second_wait2
                      & (~result_full | result_write)
                      & ~(start_write & (start_addr == first_addr));

  assign rctx_read      = second_issue;
  assign rctx_read_addr = first_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_wait1 <= 1'b0;
      second_wait2 <= 1'b0;
    end else if (!active) begin
      second_wait1 <= 1'b0;
      second_wait2 <= 1'b0;
    end else begin
      second_wait1 <= second_issue;
      second_wait2 <= second_wait1;
    end
  end

  always_ff @(posedge clk) begin
    if (second_issue) begin
      second_addr  <= first_addr;
      second_word  <= first_word;
      second_seq   <= first_seq;
      second_alarm <= first_alarm;
    end
  end

  // RECEIVE STALL
  // Rings run empty only while no payload byte arrives, so a low ring is reported only after 1024
  // cycles without one. A burst of receive justifications then never stops a tributary.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_cycles <= 11'd0;
    end else if (dec_valid) begin
      quiet_cycles <= 11'd0;
    end else if (!stalled) begin
      quiet_cycles <= quiet_cycles + 11'd1;
    end
  end

  assign stalled = quiet_cycles[10];

  // FILL AND REQUEST
  // The read side never passes the committed offset, so the fill is exact modulo 32. A low ring is not
  // reported while a start is pending, because the read offset still belongs to the old ring.
  assign fill = {second_word, 2'b00} - rctx_offset;

  always_comb begin
    if (fill >= 5'd20) begin
      request = REQUEST_NEGATIVE;
    end else if (stalled & (fill <= 5'd8) & (rctx_start[1] == rctx_start[0])) begin
      request = REQUEST_LOW;
    end else if (fill <= 5'd12) begin
      request = REQUEST_POSITIVE;
    end else begin
      request = REQUEST_NONE;
    end
  end

  // RESULT WRITE
  assign result_write = result_full & slot_free & active & ~start_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_full <= 1'b0;
    end else if (!active) begin
      result_full <= 1'b0;
    end else begin
      result_full <= second_wait2 | (result_full & ~result_write);
    end
  end

  always_ff @(posedge clk) begin
    if (second_wait2) begin
      result_addr <= second_addr;
      result_data <= {second_seq, second_alarm, request};
    end
  end

  assign rctx_write      = result_write;
  assign rctx_write_addr = result_addr;
  assign rctx_write_data = result_data;

endmodule
