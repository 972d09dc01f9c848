// Gambrel-TPP core: units, memories, resets and the initialization sweep.
module tpp_core #(
  parameter int ALARM_BITS = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_clk,
  input  logic [15:0] rx_data,
  input  logic [1:0]  rx_pl,
  input  logic [1:0]  rx_c1j1,
  input  logic        rx_par,
  output logic        tx_clk,
  output logic [15:0] tx_data,
  output logic [1:0]  tx_pl,
  output logic [1:0]  tx_c1j1,
  output logic        tx_par,
  input  logic        tx_fs,
  input  logic        spi_sck,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,
  input  logic        test_mode,
  input  logic        scan_en
);

  // MEMORY INDEX
  // The index equals the memory select code of raw access and the BIST result bit.
  localparam int MEM_WCTX  = 8;
  localparam int MEM_RCTX  = 9;
  localparam int MEM_PTR   = 10;
  localparam int MEM_POH   = 11;
  localparam int MEM_CNT   = 12;
  localparam int MEM_COUNT = 13;

  // Two-port memories that the sweep writes through port B
  localparam logic [MEM_COUNT-1:0] SWEPT = 13'b0_1111_0000_0000;

  // RESETS
  logic core_rst_n;
  logic rx_rst_n;
  logic rx_reset_n;

  // REGISTER PORT
  logic        run;
  logic        rx_reset;
  logic [2:0]  label;
  logic [3:0]  au3;
  logic [11:0] tu3;
  logic [83:0] tu11;
  logic        cnt_req;
  logic [8:0]  cnt_req_addr;
  logic        cnt_ack;
  logic [31:0] cnt_ack_rdata;
  logic        mem_req;
  logic        mem_we;
  logic [3:0]  mem_sel;
  logic [8:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic        mem_ack;
  logic [31:0] mem_rdata;
  logic        sensor_start;
  logic        sensor_select;
  logic        sensor_busy;
  logic [11:0] sensor_result;

  // RECEIVE
  logic        word_pop;
  logic        word_valid;
  logic [19:0] word;
  logic        parity_error;
  logic        overflow;
  logic        rx_ready;
  logic        dec_valid;
  logic [8:0]  dec_addr;
  logic [2:0]  dec_kind;
  logic [1:0]  dec_tu_type;
  logic [9:0]  dec_pos;
  logic [7:0]  dec_data;
  logic [11:0] hunt_exit;
  logic [83:0] hold_end;
  logic [83:0] type_change;
  logic        rx_free;
  logic [11:0] hunt;

  // POINTER INTERPRETER
  logic        ptrint_ptr_a_en;
  logic [8:0]  ptrint_ptr_a_addr;
  logic        ptrint_ptr_b_en;
  logic [8:0]  ptrint_ptr_b_addr;
  logic [31:0] ptrint_ptr_b_wdata;
  logic [31:0] ptrint_ptr_b_wmask;
  logic        ptrint_poh_a_en;
  logic [8:0]  ptrint_poh_a_addr;
  logic        ptrint_poh_b_en;
  logic [8:0]  ptrint_poh_b_addr;
  logic [31:0] ptrint_poh_b_wdata;
  logic [31:0] ptrint_poh_b_wmask;
  logic        ptrint_cnt_en;
  logic        ptrint_cnt_we;
  logic [8:0]  ptrint_cnt_addr;
  logic [31:0] ptrint_cnt_wdata;
  logic [31:0] ptrint_cnt_wmask;
  logic        vc_valid;
  logic [8:0]  vc_addr;
  logic [7:0]  vc_data;
  logic        vc_start;
  logic        vc_restart;
  logic        vc_ais;
  logic [1:0]  vc_tu_type;
  logic        alarm_set;
  logic [8:0]  alarm_addr;
  logic [4:0]  alarm_kinds;

  // ELASTIC STORE
  logic        scan_ptr_en;
  logic [8:0]  scan_ptr_addr;
  logic        estore_wctx_a_en;
  logic [8:0]  estore_wctx_a_addr;
  logic        estore_wctx_b_en;
  logic [8:0]  estore_wctx_b_addr;
  logic [31:0] estore_wctx_b_wdata;
  logic [31:0] estore_wctx_b_wmask;
  logic        estore_rctx_a_en;
  logic [8:0]  estore_rctx_a_addr;
  logic        estore_rctx_b_en;
  logic [8:0]  estore_rctx_b_addr;
  logic [31:0] estore_rctx_b_wdata;
  logic [31:0] estore_rctx_b_wmask;
  logic [7:0]  estore_bank_a_en;
  logic [8:0]  estore_bank_a_addr;
  logic [31:0] estore_bank_a_wdata;
  logic [7:0]  estore_bank_b_en;
  logic [8:0]  estore_bank_b_addr;
  logic [255:0] bank_b_rdata;

  // TRANSMIT
  logic        txr_valid;
  logic [8:0]  txr_addr;
  logic [2:0]  txr_kind;
  logic [1:0]  txr_tu_type;
  logic [9:0]  txr_pos;
  logic        txr_slot_free;
  logic [1:0]  tx_epoch;
  logic [1:0]  tx_frame_phase;
  logic [7:0]  txb_data;
  logic        txfs_moved;

  // BIST
  logic                 bist_en;
  logic                 bist_start;
  logic                 bist_busy;
  logic                 bist_done;
  logic [MEM_COUNT-1:0] bist_fail;
  logic                 bist_cmd_valid;
  logic                 bist_cmd_write;
  logic                 bist_cmd_port;
  logic [8:0]           bist_addr;
  logic [1:0]           bist_pattern;
  logic                 bist_clear;
  logic [MEM_COUNT-1:0] macro_fail;

  // MEMORY PORTS
  logic [MEM_COUNT-1:0]        port_a_en;
  logic [MEM_COUNT-1:0]        port_a_we;
  logic [MEM_COUNT-1:0][8:0]   port_a_addr;
  logic [MEM_COUNT-1:0][31:0]  port_a_wdata;
  logic [MEM_COUNT-1:0][31:0]  port_a_wmask;
  logic [MEM_COUNT-1:0][31:0]  rdata_a;
  logic [MEM_COUNT-1:0]        port_b_en;
  logic [MEM_COUNT-1:0]        port_b_we;
  logic [MEM_COUNT-1:0][8:0]   port_b_addr;
  logic [MEM_COUNT-1:0][31:0]  port_b_wdata;
  logic [MEM_COUNT-1:0][31:0]  port_b_wmask;

  // INITIALIZATION AND RAW ACCESS
  logic [1:0]           bist_en_delay_q;
  logic                 bist_exit;
  logic                 init_done_q;
  logic [8:0]           sweep_addr_q;
  logic                 raw_accept;
  logic                 raw_access_q;
  logic                 raw_wait_q;
  logic                 raw_capture_q;
  logic                 mem_ack_q;
  logic                 raw_we_q;
  logic [8:0]           raw_addr_q;
  logic [31:0]          raw_wdata_q;
  logic [MEM_COUNT-1:0] raw_select;
  logic [3:0]           raw_sel_q;
  logic [MEM_COUNT-1:0] raw_port_a_q;
  logic [MEM_COUNT-1:0] raw_port_b_q;
  logic [31:0]          raw_rdata;
  logic [31:0]          mem_rdata_q;

  // CORE RESET
  tpp_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_n)
  );

  // RECEIVE RESET
  // RX_RESET is a register bit, so it cannot glitch the receive reset. Scan keeps only the pad reset.
  assign rx_reset_n = rst_n & ~(rx_reset & ~test_mode);

  tpp_reset_sync u_rx_reset_sync (
    .clk         (rx_clk),
    .rst_n_async (rx_reset_n),
    .test_mode   (test_mode),
    .rst_n_sync  (rx_rst_n)
  );

  // REGISTER PORT
  tpp_regs #(
    .ALARM_BITS (ALARM_BITS)
  ) u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .spi_sck       (spi_sck),
    .spi_csn       (spi_csn),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .irq_n         (irq_n),
    .run           (run),
    .rx_reset      (rx_reset),
    .label         (label),
    .au3           (au3),
    .tu3           (tu3),
    .tu11          (tu11),
    .init_done     (init_done_q),
    .hunt          (hunt),
    .parity_error  (parity_error),
    .overflow      (overflow),
    .txfs_moved    (txfs_moved),
    .alarm_set     (alarm_set),
    .alarm_addr    (alarm_addr),
    .alarm_kinds   (alarm_kinds),
    .cnt_req       (cnt_req),
    .cnt_addr      (cnt_req_addr),
    .cnt_ack       (cnt_ack),
    .cnt_rdata     (cnt_ack_rdata),
    .mem_req       (mem_req),
    .mem_we        (mem_we),
    .mem_sel       (mem_sel),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .mem_ack       (mem_ack),
    .mem_rdata     (mem_rdata),
    .bist_en       (bist_en),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .sensor_start  (sensor_start),
    .sensor_select (sensor_select),
    .sensor_busy   (sensor_busy),
    .sensor_result (sensor_result)
  );

  // RECEIVE INTERFACE
  tpp_rxif u_rxif (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_n),
    .rx_data      (rx_data),
    .rx_pl        (rx_pl),
    .rx_c1j1      (rx_c1j1),
    .rx_par       (rx_par),
    .rx_reset     (rx_reset),
    .word_pop     (word_pop),
    .word_valid   (word_valid),
    .word         (word),
    .parity_error (parity_error),
    .overflow     (overflow),
    .rx_ready     (rx_ready)
  );

  // POSITION DECODE
  // The break pulse has no reader: the elastic store takes the break from the hunt state.
  tpp_posdec u_posdec (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .run          (run),
    .init_done    (init_done_q),
    .au3          (au3),
    .tu3          (tu3),
    .tu11         (tu11),
    .rx_ready     (rx_ready),
    .word_valid   (word_valid),
    .word         (word),
    .parity_error (parity_error),
    .overflow     (overflow),
    .word_pop     (word_pop),
    .dec_valid    (dec_valid),
    .dec_addr     (dec_addr),
    .dec_kind     (dec_kind),
    .dec_tu_type  (dec_tu_type),
    .dec_pos      (dec_pos),
    .dec_data     (dec_data),
    .rx_free      (rx_free),
    .hunt         (hunt),
    .hunt_exit    (hunt_exit),
    .rx_break     (),
    .type_change  (type_change)
  );

  // POINTER INTERPRETER
  // The scanner's ptr reads are merged into port A inside the interpreter.
  tpp_ptrint u_ptrint (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .run           (run),
    .init_done     (init_done_q),
    .label         (label),
    .dec_valid     (dec_valid),
    .dec_addr      (dec_addr),
    .dec_kind      (dec_kind),
    .dec_tu_type   (dec_tu_type),
    .dec_pos       (dec_pos),
    .dec_data      (dec_data),
    .rx_free       (rx_free),
    .type_change   (type_change),
    .hunt_exit     (hunt_exit),
    .hold_end      (hold_end),
    .ptr_loaded    (raw_port_b_q[MEM_PTR]),
    .ptr_loaded_addr (raw_addr_q),
    .scan_ptr_en   (scan_ptr_en),
    .scan_ptr_addr (scan_ptr_addr),
    .ptr_a_en      (ptrint_ptr_a_en),
    .ptr_a_addr    (ptrint_ptr_a_addr),
    .ptr_a_rdata   (rdata_a[MEM_PTR]),
    .ptr_b_en      (ptrint_ptr_b_en),
    .ptr_b_addr    (ptrint_ptr_b_addr),
    .ptr_b_wdata   (ptrint_ptr_b_wdata),
    .ptr_b_wmask   (ptrint_ptr_b_wmask),
    .poh_a_en      (ptrint_poh_a_en),
    .poh_a_addr    (ptrint_poh_a_addr),
    .poh_a_rdata   (rdata_a[MEM_POH]),
    .poh_b_en      (ptrint_poh_b_en),
    .poh_b_addr    (ptrint_poh_b_addr),
    .poh_b_wdata   (ptrint_poh_b_wdata),
    .poh_b_wmask   (ptrint_poh_b_wmask),
    .cnt_en        (ptrint_cnt_en),
    .cnt_we        (ptrint_cnt_we),
    .cnt_addr      (ptrint_cnt_addr),
    .cnt_wdata     (ptrint_cnt_wdata),
    .cnt_wmask     (ptrint_cnt_wmask),
    .cnt_rdata     (rdata_a[MEM_CNT]),
    .cnt_req       (cnt_req),
    .cnt_req_addr  (cnt_req_addr),
    .cnt_ack       (cnt_ack),
    .cnt_ack_rdata (cnt_ack_rdata),
    .vc_valid      (vc_valid),
    .vc_addr       (vc_addr),
    .vc_data       (vc_data),
    .vc_start      (vc_start),
    .vc_restart    (vc_restart),
    .vc_ais        (vc_ais),
    .vc_tu_type    (vc_tu_type),
    .alarm_set     (alarm_set),
    .alarm_addr    (alarm_addr),
    .alarm_kinds   (alarm_kinds)
  );

  // ELASTIC STORE
  tpp_estore u_estore (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .run            (run),
    .init_done      (init_done_q),
    .dec_valid      (dec_valid),
    .dec_addr       (dec_addr),
    .dec_tu_type    (dec_tu_type),
    .rx_free        (rx_free),
    .hunt           (hunt),
    .hold_end       (hold_end),
    .vc_valid       (vc_valid),
    .vc_addr        (vc_addr),
    .vc_data        (vc_data),
    .vc_start       (vc_start),
    .vc_restart     (vc_restart),
    .vc_ais         (vc_ais),
    .vc_tu_type     (vc_tu_type),
    .txr_valid      (txr_valid),
    .txr_addr       (txr_addr),
    .txr_kind       (txr_kind),
    .txr_tu_type    (txr_tu_type),
    .txr_pos        (txr_pos),
    .txr_slot_free  (txr_slot_free),
    .tx_epoch       (tx_epoch),
    .tx_frame_phase (tx_frame_phase),
    .txb_data       (txb_data),
    .wctx_a_en      (estore_wctx_a_en),
    .wctx_a_addr    (estore_wctx_a_addr),
    .wctx_a_rdata   (rdata_a[MEM_WCTX]),
    .wctx_b_en      (estore_wctx_b_en),
    .wctx_b_addr    (estore_wctx_b_addr),
    .wctx_b_wdata   (estore_wctx_b_wdata),
    .wctx_b_wmask   (estore_wctx_b_wmask),
    .rctx_a_en      (estore_rctx_a_en),
    .rctx_a_addr    (estore_rctx_a_addr),
    .rctx_a_rdata   (rdata_a[MEM_RCTX]),
    .rctx_b_en      (estore_rctx_b_en),
    .rctx_b_addr    (estore_rctx_b_addr),
    .rctx_b_wdata   (estore_rctx_b_wdata),
    .rctx_b_wmask   (estore_rctx_b_wmask),
    .bank_a_en      (estore_bank_a_en),
    .bank_a_addr    (estore_bank_a_addr),
    .bank_a_wdata   (estore_bank_a_wdata),
    .bank_b_en      (estore_bank_b_en),
    .bank_b_addr    (estore_bank_b_addr),
    .bank_b_rdata   (bank_b_rdata),
    .scan_ptr_en    (scan_ptr_en),
    .scan_ptr_addr  (scan_ptr_addr),
    .ptr_a_rdata    (rdata_a[MEM_PTR])
  );

  // TRANSMIT ASSEMBLY
  tpp_txasm u_txasm (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .run            (run),
    .au3            (au3),
    .tu3            (tu3),
    .tu11           (tu11),
    .tx_fs          (tx_fs),
    .txr_valid      (txr_valid),
    .txr_addr       (txr_addr),
    .txr_kind       (txr_kind),
    .txr_tu_type    (txr_tu_type),
    .txr_pos        (txr_pos),
    .txr_slot_free  (txr_slot_free),
    .tx_epoch       (tx_epoch),
    .tx_frame_phase (tx_frame_phase),
    .txb_data       (txb_data),
    .txfs_moved     (txfs_moved),
    .tx_clk         (tx_clk),
    .tx_data        (tx_data),
    .tx_pl          (tx_pl),
    .tx_c1j1        (tx_c1j1),
    .tx_par         (tx_par)
  );

  // MEMORY BIST
  tpp_mbist u_mbist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bist_en        (bist_en),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd_write (bist_cmd_write),
    .bist_cmd_port  (bist_cmd_port),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_clear     (bist_clear),
    .macro_fail     (macro_fail)
  );

  // SENSOR
  tpp_sensor u_sensor (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .start  (sensor_start),
    .select (sensor_select),
    .busy   (sensor_busy),
    .result (sensor_result)
  );

  // INITIALIZATION SWEEP
  // BIST leaves its patterns in every memory, so leaving BIST runs the sweep again. It starts
  // two cycles after bist_en falls, because the macros need an idle cycle around that change.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_en_delay_q <= '0;
    end else begin
      bist_en_delay_q <= {bist_en_delay_q[0], bist_en};
    end
  end

  assign bist_exit = bist_en_delay_q[1] & ~bist_en_delay_q[0];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      init_done_q  <= 1'b0;
      sweep_addr_q <= '0;
    end else if (bist_exit) begin
      init_done_q <= 1'b0;
    end else if (!init_done_q) begin
      sweep_addr_q <= sweep_addr_q + 9'd1;
      init_done_q  <= &sweep_addr_q;
    end
  end

  // RAW MEMORY ACCESS
  // Requests are taken one at a time. The port is driven in the cycle after the request,
  // and the read data returns with the acknowledge three cycles later.
  assign raw_accept = mem_req & ~(raw_access_q | raw_wait_q | raw_capture_q | mem_ack_q);
  assign raw_select = MEM_COUNT'(1) << mem_sel;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      raw_access_q  <= 1'b0;
      raw_wait_q    <= 1'b0;
      raw_capture_q <= 1'b0;
      mem_ack_q     <= 1'b0;
      raw_port_a_q  <= '0;
      raw_port_b_q  <= '0;
    end else begin
      raw_access_q  <= raw_accept;
      raw_wait_q    <= raw_access_q;
      raw_capture_q <= raw_wait_q;
      mem_ack_q     <= raw_capture_q;
      raw_port_a_q  <= '0;
      raw_port_b_q  <= '0;
      if (raw_accept) begin
        if (mem_we && mem_sel != 4'(MEM_CNT)) begin
          raw_port_b_q <= raw_select;
        end else begin
          raw_port_a_q <= raw_select;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (raw_accept) begin
      raw_we_q     <= mem_we;
      raw_addr_q   <= mem_addr;
      raw_wdata_q  <= mem_wdata;
      raw_sel_q    <= mem_sel;
    end
  end

  always_comb begin
    raw_rdata = '0;
    for (int m = 0; m < MEM_COUNT; m++) begin
      if (raw_sel_q == 4'(m)) begin
        raw_rdata = rdata_a[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (raw_capture_q) begin
      mem_rdata_q <= raw_rdata;
    end
  end

  assign mem_ack   = mem_ack_q;
  assign mem_rdata = mem_rdata_q;

  // PORT SELECTION
  // Raw access runs only with the datapath halted. The sweep owns both ports of the
  // context memories and cnt until it is done, so no unit access can meet a sweep write.
  always_comb begin
    port_a_en    = '0;
    port_a_we    = '0;
    port_a_addr  = '0;
    port_a_wdata = '0;
    port_a_wmask = '0;
    port_b_en    = '0;
    port_b_we    = '0;
    port_b_addr  = '0;
    port_b_wdata = '0;
    port_b_wmask = '0;

    // Banks take whole words on port A and are read on port B. Only raw access writes
    // through port B, so its write fields carry the raw data at all times.
    for (int bank = 0; bank < 8; bank++) begin
      port_a_en[bank]    = estore_bank_a_en[bank];
      port_a_we[bank]    = 1'b1;
      port_a_addr[bank]  = estore_bank_a_addr;
      port_a_wdata[bank] = estore_bank_a_wdata;
      port_a_wmask[bank] = '1;
      port_b_en[bank]    = estore_bank_b_en[bank];
      port_b_addr[bank]  = estore_bank_b_addr;
      port_b_wdata[bank] = raw_wdata_q;
      port_b_wmask[bank] = '1;
    end

    port_a_en[MEM_WCTX]    = estore_wctx_a_en;
    port_a_addr[MEM_WCTX]  = estore_wctx_a_addr;
    port_b_en[MEM_WCTX]    = estore_wctx_b_en;
    port_b_we[MEM_WCTX]    = 1'b1;
    port_b_addr[MEM_WCTX]  = estore_wctx_b_addr;
    port_b_wdata[MEM_WCTX] = estore_wctx_b_wdata;
    port_b_wmask[MEM_WCTX] = estore_wctx_b_wmask;

    port_a_en[MEM_RCTX]    = estore_rctx_a_en;
    port_a_addr[MEM_RCTX]  = estore_rctx_a_addr;
    port_b_en[MEM_RCTX]    = estore_rctx_b_en;
    port_b_we[MEM_RCTX]    = 1'b1;
    port_b_addr[MEM_RCTX]  = estore_rctx_b_addr;
    port_b_wdata[MEM_RCTX] = estore_rctx_b_wdata;
    port_b_wmask[MEM_RCTX] = estore_rctx_b_wmask;

    port_a_en[MEM_PTR]    = ptrint_ptr_a_en;
    port_a_addr[MEM_PTR]  = ptrint_ptr_a_addr;
    port_b_en[MEM_PTR]    = ptrint_ptr_b_en;
    port_b_we[MEM_PTR]    = 1'b1;
    port_b_addr[MEM_PTR]  = ptrint_ptr_b_addr;
    port_b_wdata[MEM_PTR] = ptrint_ptr_b_wdata;
    port_b_wmask[MEM_PTR] = ptrint_ptr_b_wmask;

    port_a_en[MEM_POH]    = ptrint_poh_a_en;
    port_a_addr[MEM_POH]  = ptrint_poh_a_addr;
    port_b_en[MEM_POH]    = ptrint_poh_b_en;
    port_b_we[MEM_POH]    = 1'b1;
    port_b_addr[MEM_POH]  = ptrint_poh_b_addr;
    port_b_wdata[MEM_POH] = ptrint_poh_b_wdata;
    port_b_wmask[MEM_POH] = ptrint_poh_b_wmask;

    port_a_en[MEM_CNT]    = ptrint_cnt_en;
    port_a_we[MEM_CNT]    = ptrint_cnt_we;
    port_a_addr[MEM_CNT]  = ptrint_cnt_addr;
    port_a_wdata[MEM_CNT] = ptrint_cnt_wdata;
    port_a_wmask[MEM_CNT] = ptrint_cnt_wmask;

    // raw access
    for (int m = 0; m < MEM_COUNT; m++) begin
      if (raw_port_a_q[m]) begin
        port_a_en[m]   = 1'b1;
        port_a_we[m]   = 1'b0;
        port_a_addr[m] = raw_addr_q;
      end
      if (raw_port_b_q[m]) begin
        port_b_en[m]    = 1'b1;
        port_b_we[m]    = 1'b1;
        port_b_addr[m]  = raw_addr_q;
        port_b_wdata[m] = raw_wdata_q;
        port_b_wmask[m] = '1;
      end
    end

    // cnt has one port, so raw writes to it go through port A
    if (raw_port_a_q[MEM_CNT]) begin
      port_a_we[MEM_CNT]    = raw_we_q;
      port_a_wdata[MEM_CNT] = raw_wdata_q;
      port_a_wmask[MEM_CNT] = '1;
    end

    // initialization sweep
    if (!init_done_q) begin
      for (int m = 0; m < MEM_COUNT; m++) begin
        if (SWEPT[m]) begin
          port_a_en[m]    = 1'b0;
          port_b_en[m]    = 1'b1;
          port_b_we[m]    = 1'b1;
          port_b_addr[m]  = sweep_addr_q;
          port_b_wdata[m] = '0;
          port_b_wmask[m] = '1;
        end
      end
      port_a_en[MEM_CNT]    = 1'b1;
      port_a_we[MEM_CNT]    = 1'b1;
      port_a_addr[MEM_CNT]  = sweep_addr_q;
      port_a_wdata[MEM_CNT] = '0;
      port_a_wmask[MEM_CNT] = '1;
    end
  end

  // MEMORIES
  tpp_sram_2p u_mem_bank0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .a_en           (port_a_en[0]),
    .a_we           (port_a_we[0]),
    .a_addr         (port_a_addr[0]),
    .a_wdata        (port_a_wdata[0]),
    .a_wmask        (port_a_wmask[0]),
    .a_rdata        (rdata_a[0]),
    .b_en           (port_b_en[0]),
    .b_we           (port_b_we[0]),
    .b_addr         (port_b_addr[0]),
    .b_wdata        (port_b_wdata[0]),
    .b_wmask        (port_b_wmask[0]),
    .b_rdata        (bank_b_rdata[31:0]),
    .bist_en        (bist_en),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd_write (bist_cmd_write),
    .bist_cmd_port  (bist_cmd_port),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_clear     (bist_clear),
    .bist_fail      (macro_fail[0])
  );

  tpp_sram_2p u_mem_bank1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .a_en           (port_a_en[1]),
    .a_we           (port_a_we[1]),
    .a_addr         (port_a_addr[1]),
    .a_wdata        (port_a_wdata[1]),
    .a_wmask        (port_a_wmask[1]),
    .a_rdata        (rdata_a[1]),
    .b_en           (port_b_en[1]),
    .b_we           (port_b_we[1]),
    .b_addr         (port_b_addr[1]),
    .b_wdata        (port_b_wdata[1]),
    .b_wmask        (port_b_wmask[1]),
    .b_rdata        (bank_b_rdata[63:32]),
    .bist_en        (bist_en),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd_write (bist_cmd_write),
    .bist_cmd_port  (bist_cmd_port),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_clear     (bist_clear),
    .bist_fail      (macro_fail[1])
  );

  tpp_sram_2p u_mem_bank2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .a_en           (port_a_en[2]),
    .a_we           (port_a_we[2]),
    .a_addr         (port_a_addr[2]),
    .a_wdata        (port_a_wdata[2]),
    .a_wmask        (port_a_wmask[2]),
    .a_rdata        (rdata_a[2]),
    .b_en           (port_b_en[2]),
    .b_we           (port_b_we[2]),
    .b_addr         (port_b_addr[2]),
    .b_wdata        (port_b_wdata[2]),
    .b_wmask        (port_b_wmask[2]),
    .b_rdata        (bank_b_rdata[95:64]),
    .bist_en        (bist_en),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd_write (bist_cmd_write),
    .bist_cmd_port  (bist_cmd_port),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_clear     (bist_clear),
    .bist_fail      (macro_fail[2])
  );

  tpp_sram_2p u_mem_bank3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .a_en           (port_a_en[3]),
    .a_we           (port_a_we[3]),
    .a_addr         (port_a_addr[3]),
    .a_wdata        (port_a_wdata[3]),
    .a_wmask        (port_a_wmask[3]),
    .a_rdata        (rdata_a[3]),
    .b_en           (port_b_en[3]),
    .b_we           (port_b_we[3]),
    .b_addr         (port_b_addr[3]),
    .b_wdata        (port_b_wdata[3]),
    .b_wmask        (port_b_wmask[3]),
    .b_rdata        (bank_b_rdata[127:96]),
    .bist_en        (bist_en),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd_write (bist_cmd_write),
    .bist_cmd_port  (bist_cmd_port),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_clear     (bist_clear),
    .bist_fail      (macro_fail[3])
  );

  tpp_sram_2p u_mem_bank4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .a_en           (port_a_en[4]),
    .a_we           (port_a_we[4]),
    .a_addr         (port_a_addr[4]),
    .a_wdata        (port_a_wdata[4]),
    .a_wmask        (port_a_wmask[4]),
    .a_rdata        (rdata_a[4]),
    .b_en           (port_b_en[4]),
    .b_we           (port_b_we[4]),
    .b_addr         (port_b_addr[4]),
    .b_wdata        (port_b_wdata[4]),
    .b_wmask        (port_b_wmask[4]),
    .b_rdata        (bank_b_rdata[159:128]),
    .bist_en        (bist_en),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd_write (bist_cmd_write),
    .bist_cmd_port  (bist_cmd_port),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_clear     (bist_clear),
    .bist_fail      (macro_fail[4])
  );

  tpp_sram_2p u_mem_bank5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .a_en           (port_a_en[5]),
    .a_we           (port_a_we[5]),
    .a_addr         (port_a_addr[5]),
    .a_wdata        (port_a_wdata[5]),
    .a_wmask        (port_a_wmask[5]),
    .a_rdata        (rdata_a[5]),
    .b_en           (port_b_en[5]),
    .b_we           (port_b_we[5]),
    .b_addr         (port_b_addr[5]),
    .b_wdata        (port_b_wdata[5]),
    .b_wmask        (port_b_wmask[5]),
    .b_rdata        (bank_b_rdata[191:160]),
    .bist_en        (bist_en),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd_write (bist_cmd_write),
    .bist_cmd_port  (bist_cmd_port),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_clear     (bist_clear),
    .bist_fail      (macro_fail[5])
  );

  tpp_sram_2p u_mem_bank6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .a_en           (port_a_en[6]),
    .a_we           (port_a_we[6]),
    .a_addr         (port_a_addr[6]),
    .a_wdata        (port_a_wdata[6]),
    .a_wmask        (port_a_wmask[6]),
    .a_rdata        (rdata_a[6]),
    .b_en           (port_b_en[6]),
    .b_we           (port_b_we[6]),
    .b_addr         (port_b_addr[6]),
    .b_wdata        (port_b_wdata[6]),
    .b_wmask        (port_b_wmask[6]),
    .b_rdata        (bank_b_rdata[223:192]),
    .bist_en        (bist_en),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd_write (bist_cmd_write),
    .bist_cmd_port  (bist_cmd_port),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_clear     (bist_clear),
    .bist_fail      (macro_fail[6])
  );

  tpp_sram_2p u_mem_bank7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .a_en           (port_a_en[7]),
    .a_we           (port_a_we[7]),
    .a_addr         (port_a_addr[7]),
    .a_wdata        (port_a_wdata[7]),
    .a_wmask        (port_a_wmask[7]),
    .a_rdata        (rdata_a[7]),
    .b_en           (port_b_en[7]),
    .b_we           (port_b_we[7]),
    .b_addr         (port_b_addr[7]),
    .b_wdata        (port_b_wdata[7]),
    .b_wmask        (port_b_wmask[7]),
    .b_rdata        (bank_b_rdata[255:224]),
    .bist_en        (bist_en),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd_write (bist_cmd_write),
    .bist_cmd_port  (bist_cmd_port),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_clear     (bist_clear),
    .bist_fail      (macro_fail[7])
  );

  tpp_sram_2p u_mem_wctx (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .a_en           (port_a_en[MEM_WCTX]),
    .a_we           (port_a_we[MEM_WCTX]),
    .a_addr         (port_a_addr[MEM_WCTX]),
    .a_wdata        (port_a_wdata[MEM_WCTX]),
    .a_wmask        (port_a_wmask[MEM_WCTX]),
    .a_rdata        (rdata_a[MEM_WCTX]),
    .b_en           (port_b_en[MEM_WCTX]),
    .b_we           (port_b_we[MEM_WCTX]),
    .b_addr         (port_b_addr[MEM_WCTX]),
    .b_wdata        (port_b_wdata[MEM_WCTX]),
    .b_wmask        (port_b_wmask[MEM_WCTX]),
    .b_rdata        (),
    .bist_en        (bist_en),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd_write (bist_cmd_write),
    .bist_cmd_port  (bist_cmd_port),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_clear     (bist_clear),
    .bist_fail      (macro_fail[MEM_WCTX])
  );

  tpp_sram_2p u_mem_rctx (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .a_en           (port_a_en[MEM_RCTX]),
    .a_we           (port_a_we[MEM_RCTX]),
    .a_addr         (port_a_addr[MEM_RCTX]),
    .a_wdata        (port_a_wdata[MEM_RCTX]),
    .a_wmask        (port_a_wmask[MEM_RCTX]),
    .a_rdata        (rdata_a[MEM_RCTX]),
    .b_en           (port_b_en[MEM_RCTX]),
    .b_we           (port_b_we[MEM_RCTX]),
    .b_addr         (port_b_addr[MEM_RCTX]),
    .b_wdata        (port_b_wdata[MEM_RCTX]),
    .b_wmask        (port_b_wmask[MEM_RCTX]),
    .b_rdata        (),
    .bist_en        (bist_en),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd_write (bist_cmd_write),
    .bist_cmd_port  (bist_cmd_port),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_clear     (bist_clear),
    .bist_fail      (macro_fail[MEM_RCTX])
  );

  tpp_sram_2p u_mem_ptr (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .a_en           (port_a_en[MEM_PTR]),
    .a_we           (port_a_we[MEM_PTR]),
    .a_addr         (port_a_addr[MEM_PTR]),
    .a_wdata        (port_a_wdata[MEM_PTR]),
    .a_wmask        (port_a_wmask[MEM_PTR]),
    .a_rdata        (rdata_a[MEM_PTR]),
    .b_en           (port_b_en[MEM_PTR]),
    .b_we           (port_b_we[MEM_PTR]),
    .b_addr         (port_b_addr[MEM_PTR]),
    .b_wdata        (port_b_wdata[MEM_PTR]),
    .b_wmask        (port_b_wmask[MEM_PTR]),
    .b_rdata        (),
    .bist_en        (bist_en),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd_write (bist_cmd_write),
    .bist_cmd_port  (bist_cmd_port),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_clear     (bist_clear),
    .bist_fail      (macro_fail[MEM_PTR])
  );

  tpp_sram_2p u_mem_poh (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .a_en           (port_a_en[MEM_POH]),
    .a_we           (port_a_we[MEM_POH]),
    .a_addr         (port_a_addr[MEM_POH]),
    .a_wdata        (port_a_wdata[MEM_POH]),
    .a_wmask        (port_a_wmask[MEM_POH]),
    .a_rdata        (rdata_a[MEM_POH]),
    .b_en           (port_b_en[MEM_POH]),
    .b_we           (port_b_we[MEM_POH]),
    .b_addr         (port_b_addr[MEM_POH]),
    .b_wdata        (port_b_wdata[MEM_POH]),
    .b_wmask        (port_b_wmask[MEM_POH]),
    .b_rdata        (),
    .bist_en        (bist_en),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd_write (bist_cmd_write),
    .bist_cmd_port  (bist_cmd_port),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_clear     (bist_clear),
    .bist_fail      (macro_fail[MEM_POH])
  );

  tpp_sram_1p u_mem_cnt (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .a_en           (port_a_en[MEM_CNT]),
    .a_we           (port_a_we[MEM_CNT]),
    .a_addr         (port_a_addr[MEM_CNT]),
    .a_wdata        (port_a_wdata[MEM_CNT]),
    .a_wmask        (port_a_wmask[MEM_CNT]),
    .a_rdata        (rdata_a[MEM_CNT]),
    .bist_en        (bist_en),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd_write (bist_cmd_write),
    .bist_cmd_port  (bist_cmd_port),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_clear     (bist_clear),
    .bist_fail      (macro_fail[MEM_CNT])
  );

endmodule
