// SPI register port with the device configuration held in three voted copies.
module regport #(
  parameter logic [7:0] HOLD_LIMIT_RESET  = 8'd40,
  parameter logic [5:0] ADMIT_LIMIT_RESET = 6'd13
) (
  input  logic                  clk,              // core_clk
  input  logic                  arst,             // device reset, asynchronous
  input  logic                  rst,              // device reset, synchronized

  input  logic                  spi_sclk,
  input  logic                  spi_cs_n,
  input  logic                  spi_mosi,
  output logic                  spi_miso,

  output logic [1:0]            link_enable_copy [3],     // each copy's own register, bit 0 link A
  output logic [7:0]            hold_limit_copy [3],
  output logic [5:0]            admit_limit_copy [3],
  output logic [23:0]           scrub_interval_copy [3],

  output logic                  tcam_reset,
  output logic [1:0]            link_enable,      // bit 0 link A
  output logic [6:0]            tcam_latency,
  output logic [10:0]           tcam_timeout,
  output logic [23:0]           scrub_interval,

  input  logic [3:0]            alarm_event,      // uncorrectable, voter mismatch, transmit PLL lock lost, configuration error
  output logic                  alarm,

  output logic [1:0]            profile_we,       // bit 0 link A
  output logic [3:0]            profile_waddr,
  output logic [28:0]           profile_wdata,
  output logic [1:0]            profile_re,
  output logic [3:0]            profile_raddr,
  input  logic [1:0][28:0]      profile_rdata,
  input  logic [1:0]            profile_rvalid,

  input  logic [6:0][31:0]      device_status,    // 0x0008 to 0x000E
  input  logic [1:0][7:0][31:0] link_status,      // 0x0010 + 8 x link
  input  logic [31:0][31:0]     ram_errors,       // 0x0020 + k
  input  logic [7:0][2:0][15:0] voter_mismatch    // 0x0040 + 4 x unit + copy
);

  localparam logic [31:0] ID_VALUE = 32'h4B54_0001;

  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL        = 16'h0001;
  localparam logic [15:0] ADDR_HOLD_LIMIT     = 16'h0002;
  localparam logic [15:0] ADDR_ADMIT_LIMIT    = 16'h0003;
  localparam logic [15:0] ADDR_TCAM_LATENCY   = 16'h0004;
  localparam logic [15:0] ADDR_TCAM_TIMEOUT   = 16'h0005;
  localparam logic [15:0] ADDR_SCRUB_INTERVAL = 16'h0006;
  localparam logic [23:0] SCRUB_INTERVAL_MAX  = 24'd121;   // 8,192 x 122 cycles of tcam_clk, 9.99 ms
  localparam logic [15:0] ADDR_ALARM          = 16'h0007;

  localparam logic [7:0] CMD_READ  = 8'h00;
  localparam logic [7:0] CMD_WRITE = 8'h80;

  localparam logic [5:0] FRAME_BITS = 6'd56;

  typedef struct packed {
    logic [23:0] scrub_interval;
    logic [10:0] tcam_timeout;
    logic [6:0]  tcam_latency;
    logic [5:0]  admit_limit;
    logic [7:0]  hold_limit;
    logic [2:0]  control;
    logic [3:0]  alarm;
  } config_t;   // 63 bits

  // scrub interval, TCAM timeout, TCAM latency, limits, control, alarm
  localparam config_t CONFIG_RESET = {
    24'd64, 11'd256, 7'd16, ADMIT_LIMIT_RESET, HOLD_LIMIT_RESET, 3'b110, 4'b0000
  };

  // SPI PINS
  logic       sclk_sync;
  logic       cs_n_sync;
  logic       mosi_sync;
  logic       sclk_prev;
  logic       sclk_rise;
  logic       armed;          // spi_cs_n seen high since reset
  logic       idle;

  sync_2ff #(.W(3)) u_pin_sync (
    .clk, .d({spi_sclk, spi_cs_n, spi_mosi}), .q({sclk_sync, cs_n_sync, mosi_sync})
  );

  // A frame cut by a reset is ignored up to the next rise of spi_cs_n
  always_ff @(posedge clk) begin
    if (rst) begin
      sclk_prev <= 1'b0;
      armed     <= 1'b0;
    end else begin
      sclk_prev <= sclk_sync;
      if (cs_n_sync) armed <= 1'b1;
    end
  end

  assign idle      = cs_n_sync || !armed;
  assign sclk_rise = sclk_sync && !sclk_prev && !idle;

  // FRAME
  logic [5:0]  bit_count;      // rising edges seen in this frame
  logic [23:0] header;         // command and address
  logic [27:0] write_shift;    // only data bits 28:0 are kept
  logic        lookup;         // address complete, read the register next cycle
  logic [7:0]  command;
  logic [15:0] address;
  logic [28:0] frame_data;

  assign command    = header[23:16];
  assign address    = header[15:0];
  assign frame_data = {write_shift, mosi_sync};

  always_ff @(posedge clk) begin
    if (rst || idle) begin
      bit_count   <= '0;
      header      <= '0;
      write_shift <= '0;
      lookup      <= 1'b0;
    end else begin
      lookup <= 1'b0;
      if (sclk_rise && bit_count < FRAME_BITS) begin
        bit_count <= bit_count + 1'b1;
        if (bit_count < 24) header <= {header[22:0], mosi_sync};
        else                write_shift <= frame_data[27:0];
        if (bit_count == 23) lookup <= 1'b1;
      end
    end
  end

  // WRITE DECODE
  logic        write_valid;
  logic [15:0] write_addr;
  logic [23:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid   <= 1'b0;
      write_addr    <= '0;
      write_data    <= '0;
      profile_we    <= '0;
      profile_waddr <= '0;
      profile_wdata <= '0;
    end else begin
      write_valid <= 1'b0;
      profile_we  <= '0;
      if (sclk_rise && bit_count == FRAME_BITS - 1 && command == CMD_WRITE) begin
        write_valid <= 1'b1;
        write_addr  <= address;
        write_data  <= frame_data[23:0];
        if (address[15:5] == 11'h008) begin
          profile_we[address[4]] <= 1'b1;
          profile_waddr          <= address[3:0];
          profile_wdata          <= frame_data;
        end
      end
    end
  end

  // CONFIGURATION COPIES
  // The write decode is shared because it depends only on the frame, never on
  // the stored state. Each copy votes and reloads on its own.
  config_t config_clear;
  config_t config_set;
  config_t copy_state [3];
  logic [2:0] copy_reset;
  logic [2:0] copy_mismatch;

  always_comb begin
    config_clear = '0;
    config_set   = '0;
    if (write_valid) begin
      case (write_addr)
        ADDR_CONTROL: begin
          config_clear.control = '1;
          config_set.control   = write_data[2:0];
        end
        ADDR_HOLD_LIMIT: begin
          config_clear.hold_limit = '1;
          config_set.hold_limit   = write_data[7:0];
        end
        ADDR_ADMIT_LIMIT: begin
          config_clear.admit_limit = '1;
          config_set.admit_limit   = write_data[5:0];
        end
        ADDR_TCAM_LATENCY: begin
          config_clear.tcam_latency = '1;
          config_set.tcam_latency   = write_data[6:0];
        end
        ADDR_TCAM_TIMEOUT: begin
          config_clear.tcam_timeout = '1;
          config_set.tcam_timeout   = write_data[10:0];
        end
        // Larger intervals would stretch the response buffer's scrub period past 10 ms, so they are clamped
        ADDR_SCRUB_INTERVAL: begin
          config_clear.scrub_interval = '1;
          config_set.scrub_interval   = (write_data > SCRUB_INTERVAL_MAX) ? SCRUB_INTERVAL_MAX : write_data;
        end
        ADDR_ALARM: config_clear.alarm = write_data[3:0];
        default: ;
      endcase
    end

    // A new event wins over a clear in the same cycle
    config_set.alarm = alarm_event | {2'b00, |copy_mismatch, 1'b0};
  end

  (* keep_hierarchy *)
  regport_copy #(.W($bits(config_t)), .RESET_VALUE(CONFIG_RESET)) u_copy0 (
    .clk, .arst, .reset_own(copy_reset[0]), .reset_other({copy_reset[2], copy_reset[1]}),
    .state(copy_state[0]), .state_b(copy_state[1]), .state_c(copy_state[2]),
    .clear(config_clear), .set(config_set), .mismatch(copy_mismatch[0])
  );

  (* keep_hierarchy *)
  regport_copy #(.W($bits(config_t)), .RESET_VALUE(CONFIG_RESET)) u_copy1 (
    .clk, .arst, .reset_own(copy_reset[1]), .reset_other({copy_reset[2], copy_reset[0]}),
    .state(copy_state[1]), .state_b(copy_state[0]), .state_c(copy_state[2]),
    .clear(config_clear), .set(config_set), .mismatch(copy_mismatch[1])
  );

  (* keep_hierarchy *)
  regport_copy #(.W($bits(config_t)), .RESET_VALUE(CONFIG_RESET)) u_copy2 (
    .clk, .arst, .reset_own(copy_reset[2]), .reset_other({copy_reset[1], copy_reset[0]}),
    .state(copy_state[2]), .state_b(copy_state[0]), .state_c(copy_state[1]),
    .clear(config_clear), .set(config_set), .mismatch(copy_mismatch[2])
  );

  // OUTPUTS
  config_t current;

  /* verilator lint_off PINCONNECTEMPTY */
  tmr_vote #(.W($bits(config_t))) u_output_vote (
    .a(copy_state[0]), .b(copy_state[1]), .c(copy_state[2]), .y(current), .mismatch()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign tcam_reset     = current.control[0];
  assign link_enable    = current.control[2:1];
  assign tcam_latency   = current.tcam_latency;
  assign tcam_timeout   = current.tcam_timeout;
  assign scrub_interval = current.scrub_interval;
  assign alarm          = |current.alarm;

  // COPY OUTPUTS
  // Triplicated units vote the three copies' registers in each of their own copies, so no logic stands
  // between a copy's flip-flop and theirs. The struct is taken whole first because Icarus cannot select a
  // field of an unpacked array element.
  for (genvar k = 0; k < 3; k++) begin : g_copy_out
    /* verilator lint_off UNUSEDSIGNAL */
    config_t own;
    /* verilator lint_on UNUSEDSIGNAL */

    assign own                    = copy_state[k];
    assign link_enable_copy[k]    = own.control[2:1];
    assign hold_limit_copy[k]     = own.hold_limit;
    assign admit_limit_copy[k]    = own.admit_limit;
    assign scrub_interval_copy[k] = own.scrub_interval;
  end

  // READ
  // Packed port arrays are read through flat copies so that every simulator
  // accepts the variable part-selects.
  logic [7*32-1:0]  device_flat;
  logic [16*32-1:0] link_flat;
  logic [32*32-1:0] ram_flat;
  logic [24*16-1:0] voter_flat;

  assign device_flat = device_status;
  assign link_flat   = link_status;
  assign ram_flat    = ram_errors;
  assign voter_flat  = voter_mismatch;

  function automatic logic [31:0] lookup_at(input logic [15:0] at);
    logic [4:0] voter_at;
    voter_at = 5'(3 * at[4:2] + at[1:0]);
    lookup_at = '0;
    case (at)
      ADDR_ID:             lookup_at = ID_VALUE;
      ADDR_CONTROL:        lookup_at = {29'd0, current.control};
      ADDR_HOLD_LIMIT:     lookup_at = {24'd0, current.hold_limit};
      ADDR_ADMIT_LIMIT:    lookup_at = {26'd0, current.admit_limit};
      ADDR_TCAM_LATENCY:   lookup_at = {25'd0, current.tcam_latency};
      ADDR_TCAM_TIMEOUT:   lookup_at = {21'd0, current.tcam_timeout};
      ADDR_SCRUB_INTERVAL: lookup_at = {8'd0, current.scrub_interval};
      ADDR_ALARM:          lookup_at = {28'd0, current.alarm};
      default: begin
        case (at[15:5])
          11'h000: begin
            if (at[4])                         lookup_at = link_flat[32*at[3:0] +: 32];
            else if (at[3] && at[2:0] <= 3'd6) lookup_at = device_flat[32*at[2:0] +: 32];
          end
          11'h001:                             lookup_at = ram_flat[32*at[4:0] +: 32];
          11'h002: if (at[1:0] != 2'd3)        lookup_at = {16'd0, voter_flat[16*voter_at +: 16]};
          default: ;
        endcase
      end
    endcase
  endfunction

  // Profile entries come from the allocators a few cycles after the address. Bits
  // 31:29 of a profile word are zero, so the entry has three SCLK periods to arrive
  // before its first bit is shifted out.
  logic [31:0] read_word;
  logic [31:0] lookup_word;    // read multiplexer output, registered
  logic        lookup_late;
  logic [4:0]  read_bit;
  logic [1:0]  profile_wait;
  logic        read_frame;

  assign read_frame   = command == CMD_READ;
  assign read_bit     = 5'(6'd54 - bit_count);

  // The multiplexer gets a cycle of its own, so bit 31 leaves one core cycle later than the
  // bits after it. The next SCLK rise is at least six core cycles away.
  //
  // The status words come from all over the die, so the multiplexer is also split at the last address bit.
  // In the cycle before the address is complete the header holds all of it but that bit, one place lower,
  // and both words that it can name are registered. The last bit then only selects between the two.
  // The multiplexer reads a copy of the address taken a cycle earlier, so the header's route is not in its
  // cycle. An SCLK rise is detected from a low sample and a high one, so two shifts are at least two cycles
  // apart and the copy equals the header whenever the pair is used.
  logic [1:0][31:0] lookup_pair;
  logic [14:0]      lookup_address;

  always_ff @(posedge clk) begin
    lookup_address <= address[14:0];
    lookup_pair[0] <= lookup_at({lookup_address, 1'b0});
    lookup_pair[1] <= lookup_at({lookup_address, 1'b1});
    lookup_word    <= lookup_pair[address[0]];
  end

  initial begin
    lookup_address = '0;
    lookup_pair    = '0;
    lookup_word    = '0;
  end

  always_ff @(posedge clk) begin
    if (rst || idle) begin
      read_word     <= '0;
      lookup_late   <= 1'b0;
      spi_miso      <= 1'b0;
      profile_re    <= '0;
      profile_raddr <= '0;
      profile_wait  <= '0;
    end else begin
      profile_re  <= '0;
      lookup_late <= lookup && read_frame;

      if (lookup && read_frame && address[15:5] == 11'h008) begin
        profile_re[address[4]]   <= 1'b1;
        profile_wait[address[4]] <= 1'b1;
        profile_raddr            <= address[3:0];
      end

      if (lookup_late) begin
        read_word <= lookup_word;
        spi_miso  <= lookup_word[31];
      end else if (sclk_rise && bit_count >= 24) begin
        if (bit_count < FRAME_BITS - 1) spi_miso <= read_word[read_bit];
        else                            spi_miso <= 1'b0;
      end

      for (int link = 0; link < 2; link++) begin
        if (profile_wait[link] && profile_rvalid[link]) begin
          read_word[28:0]    <= profile_rdata[link];
          profile_wait[link] <= 1'b0;
        end
      end
    end
  end

endmodule
