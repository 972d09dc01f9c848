// SPI mode 0 slave sampled in the core clock.
module tpp_spi_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        spi_sck,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        read_request,
  output logic        write_commit,
  output logic [14:0] access_address,
  output logic [14:0] next_address,  // the address that the next word's access will carry
  output logic [31:0] write_data,
  input  logic [31:0] read_data,
  output logic        word_start
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_COMMAND,
    PHASE_DUMMY,
    PHASE_DATA
  } phase_t;

  logic        csn_sync;
  logic        sck_sync;
  logic        mosi_sync;
  logic        sck_last_q;
  logic        sck_rise;
  logic        sck_fall;

  phase_t      phase_q;
  logic [4:0]  bit_count_q;
  logic        write_q;
  logic [30:0] shift_in_q;
  logic [31:0] shift_out_q;
  logic [14:0] address_q;
  logic [14:0] header_address;
  logic        miso_q;

  logic        read_request_q;
  logic        write_commit_q;
  logic [14:0] access_address_q;
  logic [31:0] write_data_q;
  logic        word_start_q;

  // SYNCHRONIZE
  tpp_sync #(.WIDTH(3)) u_spi_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({spi_csn, spi_sck, spi_mosi}),
    .q     ({csn_sync, sck_sync, mosi_sync})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sck_last_q <= 1'b0;
    end else begin
      sck_last_q <= sck_sync;
    end
  end

  assign sck_rise = sck_sync & ~sck_last_q & ~csn_sync;
  assign sck_fall = ~sck_sync & sck_last_q & ~csn_sync;

  assign header_address = {shift_in_q[13:0], mosi_sync};

  // FRAME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // A frame whose chip select fell during reset is ignored up to its end.
      phase_q          <= PHASE_IDLE;
      bit_count_q      <= '0;
      write_q          <= 1'b0;
      shift_in_q       <= '0;
      address_q        <= '0;
      read_request_q   <= 1'b0;
      write_commit_q   <= 1'b0;
      access_address_q <= '0;
      write_data_q     <= '0;
    end else begin
      read_request_q <= 1'b0;
      write_commit_q <= 1'b0;

      if (csn_sync) begin
        phase_q     <= PHASE_COMMAND;
        bit_count_q <= '0;
      end else if (sck_rise) begin
        shift_in_q  <= {shift_in_q[29:0], mosi_sync};
        bit_count_q <= bit_count_q + 5'd1;

        case (phase_q)
          PHASE_IDLE: begin
            bit_count_q <= '0;
          end

          PHASE_COMMAND: begin
            if (bit_count_q == 5'd15) begin
              bit_count_q <= '0;
              write_q     <= shift_in_q[14];
              if (shift_in_q[14]) begin
                phase_q   <= PHASE_DATA;
                address_q <= header_address;
              end else begin
                phase_q          <= PHASE_DUMMY;
                read_request_q   <= 1'b1;
                access_address_q <= header_address;
                address_q        <= header_address + 15'd1;
              end
            end
          end

          PHASE_DUMMY: begin
            if (bit_count_q == 5'd7) begin
              bit_count_q <= '0;
              phase_q     <= PHASE_DATA;
            end
          end

          default: begin
            // Fetch the next read word eight bits ahead, the same lead as the first word has.
            if (!write_q && bit_count_q == 5'd23) begin
              read_request_q   <= 1'b1;
              access_address_q <= address_q;
              address_q        <= address_q + 15'd1;
            end
            if (write_q && bit_count_q == 5'd31) begin
              write_commit_q   <= 1'b1;
              access_address_q <= address_q;
              write_data_q     <= {shift_in_q, mosi_sync};
              address_q        <= address_q + 15'd1;
            end
          end
        endcase
      end
    end
  end

  // MISO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_out_q  <= '0;
      miso_q       <= 1'b0;
      word_start_q <= 1'b0;
    end else begin
      // A word counts as read once its first bit is sampled, not when it is loaded at the end of the previous word
      word_start_q <= sck_rise & (phase_q == PHASE_DATA) & ~write_q & (bit_count_q == 5'd0);

      if (csn_sync) begin
        miso_q <= 1'b0;
      end else if (sck_fall && phase_q == PHASE_DATA && !write_q) begin
        if (bit_count_q == 5'd0) begin
          miso_q      <= read_data[31];
          shift_out_q <= {read_data[30:0], 1'b0};
        end else begin
          miso_q      <= shift_out_q[31];
          shift_out_q <= {shift_out_q[30:0], 1'b0};
        end
      end
    end
  end

  assign spi_miso       = miso_q;
  assign read_request   = read_request_q;
  assign write_commit   = write_commit_q;
  assign access_address = access_address_q;
  assign next_address   = address_q;
  assign write_data     = write_data_q;
  assign word_start     = word_start_q;

endmodule
