// SPI register port: control, mode table, sticky alarms, interrupt, counter and memory access.
module tpp_regs #(
  parameter int ALARM_BITS = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SPI and interrupt pins
  input  logic        spi_sck,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,

  // datapath control
  output logic        run,
  output logic        rx_reset,
  output logic [2:0]  label,
  output logic [3:0]  au3,
  output logic [11:0] tu3,
  output logic [83:0] tu11,

  // status
  input  logic        init_done,
  input  logic [11:0] hunt,

  // global alarm events
  input  logic        parity_error,
  input  logic        overflow,
  input  logic        txfs_moved,

  // tributary alarm events
  input  logic        alarm_set,
  input  logic [8:0]  alarm_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]  alarm_kinds,  // kinds at and above ALARM_BITS are dropped
  /* verilator lint_on UNUSEDSIGNAL */

  // counter slot
  output logic        cnt_req,
  output logic [8:0]  cnt_addr,
  input  logic        cnt_ack,
  input  logic [31:0] cnt_rdata,

  // raw memory access
  output logic        mem_req,
  output logic        mem_we,
  output logic [3:0]  mem_sel,
  output logic [8:0]  mem_addr,
  output logic [31:0] mem_wdata,
  input  logic        mem_ack,
  input  logic [31:0] mem_rdata,

  // memory BIST
  output logic        bist_en,
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [12:0] bist_fail,

  // sensor
  output logic        sensor_start,
  output logic        sensor_select,
  input  logic        sensor_busy,
  input  logic [11:0] sensor_result
);

  localparam int GROUPS = 12;
  localparam logic [31:0] ID_VALUE = 32'h4754_5050;

  // SPI SLAVE
  logic        read_request;
  logic        write_commit;
  logic [14:0] access_address;
  logic [14:0] next_address;
  logic [31:0] write_data;
  logic        word_start;
  logic [31:0] read_buffer_q;
  logic        read_error_q;

  tpp_spi_slave u_spi (
    .clk            (clk),
    .rst_n          (rst_n),
    .spi_sck        (spi_sck),
    .spi_csn        (spi_csn),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .read_request   (read_request),
    .write_commit   (write_commit),
    .access_address (access_address),
    .next_address   (next_address),
    .write_data     (write_data),
    .read_data      (read_buffer_q),
    .word_start     (word_start)
  );

  // ADDRESS DECODE
  logic       is_control;
  logic       is_alarm;
  logic       is_count;
  logic       is_memory;
  logic [7:0] register_index;
  logic [3:0] memory_index;

  assign register_index = access_address[7:0];
  assign is_control     = access_address[14:8] == 7'h00;
  assign is_alarm       = access_address[14:8] == 7'h01;
  assign is_count       = access_address[14:9] == 6'h01;
  assign memory_index   = access_address[12:9] - 4'd8;
  assign is_memory      = access_address >= 15'h1000 && access_address < 15'h2a00;

  logic write_control;
  logic write_ctrl;
  logic write_global_alarm;
  logic write_global_enable;
  logic write_alarm_enable;
  logic write_label;
  logic write_au_mode;
  logic write_tu3_mode;

  assign write_control       = write_commit & is_control;
  assign write_ctrl          = write_control & (register_index == 8'h01);
  assign write_global_alarm  = write_control & (register_index == 8'h03);
  assign write_global_enable = write_control & (register_index == 8'h04);
  assign write_alarm_enable  = write_control & (register_index == 8'h05);
  assign write_label         = write_control & (register_index == 8'h07);
  assign write_au_mode       = write_control & (register_index == 8'h10);
  assign write_tu3_mode      = write_control & (register_index == 8'h11);

  // CONTROL REGISTERS
  logic                  ctrl_run_q;
  logic                  rx_reset_q;
  logic                  bist_request_q;
  logic                  bist_start_pending_q;
  logic                  sensor_start_q;
  logic                  sensor_select_q;
  logic [4:0]            global_enable_q;
  logic [ALARM_BITS-1:0] alarm_enable_q;
  logic [2:0]            label_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_run_q      <= 1'b0;
      rx_reset_q      <= 1'b0;
      bist_request_q  <= 1'b0;
      sensor_start_q  <= 1'b0;
      sensor_select_q <= 1'b0;
      global_enable_q <= '0;
      alarm_enable_q  <= '0;
      label_q         <= 3'b010;
    end else begin
      sensor_start_q <= write_ctrl & write_data[4];

      if (write_ctrl) begin
        ctrl_run_q      <= write_data[0];
        rx_reset_q      <= write_data[1];
        bist_request_q  <= write_data[2];
        sensor_select_q <= write_data[5];
      end
      if (write_global_enable) begin
        global_enable_q <= write_data[4:0];
      end
      if (write_alarm_enable) begin
        alarm_enable_q <= write_data[ALARM_BITS-1:0];
      end
      if (write_label) begin
        label_q <= write_data[2:0];
      end
    end
  end

  // MODE TABLE
  logic                  au_clk;
  logic                  tu3_clk;
  logic [3:0]            au3_q;
  logic [11:0]           tu3_q;

  tpp_clock_gate u_au_gate (
    .clk         (clk),
    .enable      (write_au_mode),
    .test_enable (scan_en),
    .gated_clk   (au_clk)
  );

  always_ff @(posedge au_clk or negedge rst_n) begin
    if (!rst_n) begin
      au3_q <= '0;
    end else begin
      au3_q <= write_data[3:0];
    end
  end

  tpp_clock_gate u_tu3_gate (
    .clk         (clk),
    .enable      (write_tu3_mode),
    .test_enable (scan_en),
    .gated_clk   (tu3_clk)
  );

  always_ff @(posedge tu3_clk or negedge rst_n) begin
    if (!rst_n) begin
      tu3_q <= '0;
    end else begin
      tu3_q <= write_data[11:0];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_tu11
    logic       tu11_clk;
    logic [6:0] tu11_q;

    tpp_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_control & (register_index == 8'h20 + 8'(g))),
      .test_enable (scan_en),
      .gated_clk   (tu11_clk)
    );

    always_ff @(posedge tu11_clk or negedge rst_n) begin
      if (!rst_n) begin
        tu11_q <= '0;
      end else begin
        tu11_q <= write_data[6:0];
      end
    end

    assign tu11[7*g +: 7] = tu11_q;
  end

  assign au3 = au3_q;
  assign tu3 = tu3_q;

  // RUN AND BIST MODE
  // Run, BIST mode and raw memory access each start only after 16 cycles with neither run nor
  // bist_en set, so the macros see no access in the cycle before and after bist_en changes.
  logic       run_q;
  logic [3:0] quiet_count_q;
  logic       quiet;
  logic       bist_en_q;
  logic       bist_en_last_q;
  logic       bist_start_q;
  logic       memory_wait_q;
  logic       raw_allowed;

  assign quiet       = quiet_count_q == 4'd15;
  assign raw_allowed = init_done & quiet & ~ctrl_run_q & ~bist_request_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count_q        <= '0;
      run_q                <= 1'b0;
      bist_en_q            <= 1'b0;
      bist_en_last_q       <= 1'b0;
      bist_start_pending_q <= 1'b0;
      bist_start_q         <= 1'b0;
    end else begin
      if (run_q || bist_en_q) begin
        quiet_count_q <= '0;
      end else if (!quiet) begin
        quiet_count_q <= quiet_count_q + 4'd1;
      end

      run_q <= ctrl_run_q & ~bist_request_q & ~bist_en_q & (run_q | (quiet & ~memory_wait_q));

      if (!bist_en_q && bist_request_q && init_done && quiet && !memory_wait_q) begin
        bist_en_q <= 1'b1;
      end else if (bist_en_q && !bist_request_q && !bist_busy && !bist_start_q) begin
        bist_en_q <= 1'b0;
      end
      bist_en_last_q <= bist_en_q;

      bist_start_q <= 1'b0;
      if (write_ctrl) begin
        bist_start_pending_q <= write_data[3] & write_data[2];
      end else if (bist_start_pending_q && bist_en_q && bist_en_last_q && !bist_busy) begin
        bist_start_pending_q <= 1'b0;
        bist_start_q         <= 1'b1;
      end
    end
  end

  sg13g2_buf_1 u_bist_en_buf (
    .A (bist_en_q),
    .X (bist_en)
  );

  assign run           = run_q;
  assign rx_reset      = rx_reset_q;
  assign label         = label_q;
  assign bist_start    = bist_start_q;
  assign sensor_start  = sensor_start_q;
  assign sensor_select = sensor_select_q;

  // READ AND MEMORY ACCESS
  logic        access_error;
  logic        count_wait_q;
  logic        cnt_req_q;
  logic [8:0]  cnt_addr_q;
  logic        mem_req_q;
  logic        mem_we_q;
  logic [3:0]  mem_sel_q;
  logic [8:0]  mem_addr_q;
  logic [31:0] mem_wdata_q;
  logic [2:0]  register_wait_q;
  logic [31:0] register_value_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_buffer_q <= '0;
      read_error_q  <= 1'b0;
      register_wait_q <= '0;
      count_wait_q  <= 1'b0;
      memory_wait_q <= 1'b0;
      cnt_req_q     <= 1'b0;
      cnt_addr_q    <= '0;
      mem_req_q     <= 1'b0;
      mem_we_q      <= 1'b0;
      mem_sel_q     <= '0;
      mem_addr_q    <= '0;
      mem_wdata_q   <= '0;
    end else begin
      cnt_req_q <= 1'b0;
      mem_req_q <= 1'b0;
      register_wait_q <= {register_wait_q[1:0], 1'b0};

      if (read_request) begin
        read_buffer_q <= '0;
        read_error_q  <= 1'b0;
        if (is_count && init_done && run_q) begin
          cnt_req_q    <= 1'b1;
          cnt_addr_q   <= access_address[8:0];
          count_wait_q <= 1'b1;
        end else if ((is_count || is_memory) && raw_allowed) begin
          mem_req_q     <= 1'b1;
          mem_we_q      <= 1'b0;
          mem_sel_q     <= is_count ? 4'd12 : memory_index;
          mem_addr_q    <= access_address[8:0];
          memory_wait_q <= 1'b1;
        end else if (is_count || is_memory) begin
          read_error_q <= 1'b1;
        end else begin
          register_wait_q <= 3'b001;
        end
      end

      if (register_wait_q[2]) begin
        read_buffer_q <= register_value_q;
      end

      if (write_commit && is_memory && raw_allowed) begin
        mem_req_q     <= 1'b1;
        mem_we_q      <= 1'b1;
        mem_sel_q     <= memory_index;
        mem_addr_q    <= access_address[8:0];
        mem_wdata_q   <= write_data;
        memory_wait_q <= 1'b1;
      end

      if (count_wait_q && cnt_ack) begin
        read_buffer_q <= cnt_rdata;
        count_wait_q  <= 1'b0;
      end

      if (memory_wait_q && mem_ack) begin
        if (!mem_we_q) begin
          read_buffer_q <= mem_rdata;
        end
        memory_wait_q <= 1'b0;
      end
    end
  end

  // A refused read raises ACCESS_ERR once its first bit is clocked out, not at the fetch eight bits ahead
  assign access_error = (word_start & read_error_q) | (write_commit & is_memory & ~raw_allowed);

  assign cnt_req   = cnt_req_q;
  assign cnt_addr  = cnt_addr_q;
  assign mem_req   = mem_req_q;
  assign mem_we    = mem_we_q;
  assign mem_sel   = mem_sel_q;
  assign mem_addr  = mem_addr_q;
  assign mem_wdata = mem_wdata_q;

  // GLOBAL ALARMS
  logic [4:0] global_event_q;
  logic [4:0] global_alarm_q;
  logic       global_any_q;
  logic       global_irq_q;
  logic       bist_done_last_q;
  logic       bist_fail_event;

  assign bist_fail_event = bist_done & ~bist_done_last_q & (|bist_fail);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      global_event_q   <= '0;
      global_alarm_q   <= '0;
      global_any_q     <= 1'b0;
      global_irq_q     <= 1'b0;
      bist_done_last_q <= 1'b0;
    end else begin
      bist_done_last_q <= bist_done;
      global_event_q   <= {bist_fail_event, access_error, txfs_moved, overflow, parity_error};
      global_alarm_q   <= (global_alarm_q & ~({5{write_global_alarm}} & write_data[4:0])) | global_event_q;
      global_any_q     <= |global_alarm_q;
      global_irq_q     <= |(global_alarm_q & global_enable_q);
    end
  end

  // TRIBUTARY ALARMS
  logic                  alarm_set_q;
  logic [8:0]            alarm_addr_q;
  logic [ALARM_BITS-1:0] alarm_kinds_q;
  logic                  alarm_address_valid;
  logic [27:0]           alarm_onehot;
  logic [27:0]           alarm_bits [ALARM_BITS][GROUPS];
  logic [GROUPS-1:0]     alarm_any [ALARM_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm_set_q   <= 1'b0;
      alarm_addr_q  <= '0;
      alarm_kinds_q <= '0;
    end else begin
      alarm_set_q   <= alarm_set;
      alarm_addr_q  <= alarm_addr;
      alarm_kinds_q <= alarm_kinds[ALARM_BITS-1:0];
    end
  end

  assign alarm_address_valid = alarm_set_q & (alarm_addr_q[8:5] < 4'd12) & (alarm_addr_q[4:2] != 3'd7);

  always_comb begin
    for (int b = 0; b < 28; b++) begin
      alarm_onehot[b] = alarm_addr_q[4:0] == 5'(b);
    end
  end

  // A write's address is known 32 SPI bits before its commit and becomes the access address in the commit
  // cycle. Each word's address match is registered from the next access's address, so only the commit itself
  // crosses the die in the commit cycle.
  logic [ALARM_BITS*GROUPS-1:0] clear_match_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_match_q <= '0;
    end else begin
      for (int k = 0; k < ALARM_BITS; k++) begin
        for (int g = 0; g < GROUPS; g++) begin
          clear_match_q[GROUPS * k + g] <= next_address == 15'h0100 + 15'(16 * k + g);
        end
      end
    end
  end

  for (genvar k = 0; k < ALARM_BITS; k++) begin : g_kind
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic word_set;
      logic word_clear;

      assign word_set   = alarm_address_valid & alarm_kinds_q[k] & (alarm_addr_q[8:5] == 4'(g));
      assign word_clear = write_commit & clear_match_q[GROUPS * k + g];

      tpp_alarm_word u_word (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .set        (word_set),
        .set_bits   (alarm_onehot),
        .clear      (word_clear),
        .clear_bits (write_data[27:0]),
        .bits       (alarm_bits[k][g]),
        .any        (alarm_any[k][g])
      );
    end
  end

  // INTERRUPT
  logic [ALARM_BITS-1:0] kind_irq;
  logic                  irq_n_q;

  always_comb begin
    for (int k = 0; k < ALARM_BITS; k++) begin
      kind_irq[k] = alarm_enable_q[k] & (|alarm_any[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_n_q <= 1'b1;
    end else begin
      irq_n_q <= ~(global_irq_q | (|kind_irq));
    end
  end

  assign irq_n = irq_n_q;

  // REGISTER READ
  logic [31:0] control_value;
  logic [31:0] alarm_value;
  logic [31:0] irq_summary;

  always_comb begin
    irq_summary    = '0;
    irq_summary[0] = global_any_q;
    for (int k = 0; k < ALARM_BITS; k++) begin
      irq_summary[k + 1] = |alarm_any[k];
    end
  end

  always_comb begin
    control_value = '0;
    case (register_index)
      8'h00: control_value = ID_VALUE;
      8'h01: control_value = {26'd0, sensor_select_q, 1'b0, bist_start_pending_q, bist_request_q, rx_reset_q, ctrl_run_q};
      8'h02: control_value = {4'd0, sensor_result, hunt, sensor_busy, |bist_fail, bist_done, init_done};
      8'h03: control_value = {27'd0, global_alarm_q};
      8'h04: control_value = {27'd0, global_enable_q};
      8'h05: control_value = {{(32 - ALARM_BITS){1'b0}}, alarm_enable_q};
      8'h06: control_value = irq_summary;
      8'h07: control_value = {29'd0, label_q};
      8'h08: control_value = {19'd0, bist_fail};
      8'h10: control_value = {28'd0, au3_q};
      8'h11: control_value = {20'd0, tu3_q};
      default: begin
        for (int g = 0; g < GROUPS; g++) begin
          if (register_index == 8'h20 + 8'(g)) begin
            control_value = {25'd0, tu11[7*g +: 7]};
          end
        end
      end
    endcase
  end

  // The alarm words lie all over the die, so a register read is decoded in one cycle, each alarm kind's words
  // are selected in the next and the kinds and the control value are joined in the third. A read is fetched
  // eight SPI bits before its first bit leaves, so the three cycles cost nothing.
  logic                         read_control_q;
  logic                         read_control_late_q;
  logic [31:0]                  control_value_q;
  logic [31:0]                  control_value_late_q;
  logic [ALARM_BITS*GROUPS-1:0] alarm_select_q;
  logic [27:0]                  kind_value_q [ALARM_BITS];
  logic [27:0]                  kind_value [ALARM_BITS];

  always_comb begin
    for (int k = 0; k < ALARM_BITS; k++) begin
      kind_value[k] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (alarm_select_q[GROUPS * k + g]) begin
          kind_value[k] = kind_value[k] | alarm_bits[k][g];
        end
      end
    end
  end

  always_comb begin
    alarm_value = '0;
    for (int k = 0; k < ALARM_BITS; k++) begin
      alarm_value = alarm_value | {4'd0, kind_value_q[k]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_control_q       <= 1'b0;
      read_control_late_q  <= 1'b0;
      control_value_q      <= '0;
      control_value_late_q <= '0;
      alarm_select_q       <= '0;
      register_value_q     <= '0;
      for (int k = 0; k < ALARM_BITS; k++) begin
        kind_value_q[k] <= '0;
      end
    end else begin
      read_control_q       <= is_control;
      read_control_late_q  <= read_control_q;
      control_value_q      <= control_value;
      control_value_late_q <= control_value_q;
      for (int k = 0; k < ALARM_BITS; k++) begin
        for (int g = 0; g < GROUPS; g++) begin
          alarm_select_q[GROUPS * k + g] <= is_alarm && register_index == 8'h00 + 8'(16 * k + g);
        end
        kind_value_q[k] <= kind_value[k];
      end
      register_value_q <= read_control_late_q ? control_value_late_q : alarm_value;
    end
  end

endmodule
