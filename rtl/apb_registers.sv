// APB registers and event counters

module apb_registers #(
  parameter int WALK_SLOTS = 12
) (
  input  logic        pclk,
  input  logic        prst,
  input  logic        prst_early,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  // Only the low data bits, strobe 0 and no protection bits are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        clk,
  input  logic        rst,
  input  logic        core_in_reset,
  input  logic        scan_en,

  output logic        wc_enable,
  output logic        counters_enable,
  output logic        flush_staging,
  output logic        flush_wc,

  input  logic        status_flush_busy,
  input  logic        status_inv_active,
  input  logic [4:0]  status_busy_slots,

  input  logic [1:0]  ev_lookups,
  input  logic [1:0]  ev_hits,
  input  logic [1:0]  ev_retries,
  input  logic [1:0]  ev_faults,
  input  logic        ev_walk_start,
  input  logic        ev_walk_done,
  input  logic        ev_promotion,
  input  logic        ev_invalidation,
  input  logic        ev_switch,
  input  logic        ev_squash_drop
);

  localparam logic [31:0] ID_VALUE = 32'h5453_00A0;
  localparam int COUNTERS = 10;

  // Core register numbers carried across the crossing
  localparam logic [3:0] REG_CTRL    = 4'd0;
  localparam logic [3:0] REG_FLUSH   = 4'd1;
  localparam logic [3:0] REG_STATUS  = 4'd2;
  localparam logic [3:0] REG_CONFIG  = 4'd3;
  localparam logic [3:0] REG_COUNTER = 4'd4;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_WAIT,
    BUS_DRAIN
  } bus_state_t;

  bus_state_t bus_state;

  logic        access;
  logic        is_id;
  logic        is_core;
  logic [3:0]  core_index;
  logic        core_reset_seen;
  logic        request;
  logic        ack_seen;
  logic        start;
  logic [3:0]  request_index;
  logic        request_write;
  logic [1:0]  request_data;
  logic        request_strobe;

  logic        request_seen;
  logic        ack;
  logic        core_access;
  logic        core_write;
  logic [31:0] read_value;
  logic [31:0] read_data;
  logic [1:0]  control;

  logic [COUNTERS-1:0]       counter_clear;
  logic [COUNTERS-1:0][1:0]  counter_step;
  logic [COUNTERS-1:0][1:0]  counter_event;
  logic [COUNTERS-1:0][31:0] counter_value;

  // Decode the offset
  always_comb begin
    is_id = 1'b0;
    is_core = 1'b0;
    core_index = REG_CTRL;
    if (paddr[1:0] == 2'b00) begin
      if (paddr[11:2] == 10'h000) begin
        is_id = 1'b1;
      end else if (paddr[11:2] >= 10'h001 && paddr[11:2] <= 10'h004) begin
        is_core = 1'b1;
        core_index = 4'(paddr[4:2] - 3'd1);
      end else if (paddr[11:2] >= 10'h008 && paddr[11:2] <= 10'h011) begin
        is_core = 1'b1;
        core_index = 4'(paddr[11:2] - 10'h008) + REG_COUNTER;
      end
    end
  end

  // Synchronize the core reset and the acknowledge into pclk
  sync_cell u_core_reset_sync (
    .clk (pclk),
    .rst (prst),
    .d   (core_in_reset),
    .q   (core_reset_seen)
  );

  sync_cell u_ack_sync (
    .clk (pclk),
    .rst (prst),
    .d   (ack),
    .q   (ack_seen)
  );

  assign access = psel & penable;
  assign start = psel & is_core & ~core_reset_seen & (bus_state == BUS_IDLE) & ~ack_seen & ~prst_early;

  // Hold the request and its data until the acknowledge.
  // The request side takes the APB reset as soon as presetn falls, two edges
  // before the retimed reset, because pready is already low then and an access
  // started in those edges would be carried out again after the release.
  always_ff @(posedge pclk) begin
    if (prst || prst_early) begin
      bus_state <= BUS_IDLE;
      request <= 1'b0;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          if (start) begin
            bus_state <= BUS_WAIT;
            request <= 1'b1;
          end
        end
        BUS_WAIT: begin
          if (ack_seen || core_reset_seen) begin
            bus_state <= BUS_DRAIN;
            request <= 1'b0;
          end
        end
        default: begin
          if (!ack_seen) begin
            bus_state <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      request_index <= core_index;
      request_write <= pwrite;
      request_data <= pwdata[1:0];
      request_strobe <= pstrb[0];
    end
  end

  // Answer the access phase
  always_comb begin
    pready = 1'b0;
    pslverr = 1'b0;
    prdata = 32'd0;
    if (access && !prst) begin
      if (is_id) begin
        pready = 1'b1;
        prdata = pwrite ? 32'd0 : ID_VALUE;
      end else if (!is_core || core_reset_seen) begin
        pready = 1'b1;
        pslverr = 1'b1;
      end else if (bus_state == BUS_WAIT && ack_seen) begin
        pready = 1'b1;
        prdata = request_write ? 32'd0 : read_data;
      end
    end
  end

  // Synchronize the request into clk
  sync_cell u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request),
    .q   (request_seen)
  );

  assign core_access = request_seen & ~ack;
  assign core_write = core_access & request_write & request_strobe;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else if (core_access) begin
      ack <= 1'b1;
    end else if (!request_seen) begin
      ack <= 1'b0;
    end
  end

  // Select the read value
  always_comb begin
    read_value = 32'd0;
    if (request_index == REG_CTRL) begin
      read_value = {30'd0, control};
    end else if (request_index == REG_STATUS) begin
      read_value = {19'd0, status_busy_slots, 6'd0, status_inv_active, status_flush_busy};
    end else if (request_index == REG_CONFIG) begin
      read_value = 32'(WALK_SLOTS);
    end else if (request_index >= REG_COUNTER) begin
      read_value = counter_value[request_index - REG_COUNTER];
    end
  end

  always_ff @(posedge clk) begin
    if (core_access && !request_write) begin
      read_data <= read_value;
    end
  end

  // Apply core writes
  always_ff @(posedge clk) begin
    if (rst) begin
      control <= 2'b11;
      flush_staging <= 1'b0;
      flush_wc <= 1'b0;
    end else begin
      flush_staging <= core_write & (request_index == REG_FLUSH) & request_data[0];
      flush_wc <= core_write & (request_index == REG_FLUSH) & request_data[1];
      if (core_write && request_index == REG_CTRL) begin
        control <= request_data;
      end
    end
  end

  assign wc_enable = control[0];
  assign counters_enable = control[1];

  // Add up the events of each counter
  assign counter_event[0] = 2'(ev_lookups[0]) + 2'(ev_lookups[1]);
  assign counter_event[1] = 2'(ev_hits[0]) + 2'(ev_hits[1]);
  assign counter_event[2] = {1'b0, ev_walk_start};
  assign counter_event[3] = 2'(ev_retries[0]) + 2'(ev_retries[1]);
  assign counter_event[4] = 2'(ev_faults[0]) + 2'(ev_faults[1]);
  assign counter_event[5] = {1'b0, ev_walk_done};
  assign counter_event[6] = {1'b0, ev_promotion};
  assign counter_event[7] = {1'b0, ev_invalidation};
  assign counter_event[8] = {1'b0, ev_switch};
  assign counter_event[9] = {1'b0, ev_squash_drop};

  // Register the counted events, so that the squash compares and port decodes
  // behind them end at a flop and not in the 32-bit adders. A counter shows an
  // event one cycle later. Events of the cycle in which the counter is cleared,
  // or while counting is disabled, are dropped as before.
  always_ff @(posedge clk) begin
    if (rst) begin
      counter_step <= '0;
    end else begin
      for (int k = 0; k < COUNTERS; k++) begin
        counter_step[k] <= (counters_enable && !counter_clear[k]) ? counter_event[k] : 2'd0;
      end
    end
  end

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        counter_load;
    logic        counter_clk;
    logic [31:0] count;

    assign counter_clear[k] = core_write & (request_index == REG_COUNTER + 4'(k));
    assign counter_load = rst | counter_clear[k] | (counter_step[k] != 2'd0);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_load),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // Count while enabled, clear on reset or write
    always_ff @(posedge counter_clk) begin
      if (rst || counter_clear[k]) begin
        count <= 32'd0;
      end else begin
        count <= count + 32'(counter_step[k]);
      end
    end

    assign counter_value[k] = count;
  end

endmodule
