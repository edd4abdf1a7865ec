// AHB-Lite register slave on hclk. Register reads and writes take no wait
// state, and a read right after a write to the same register returns the new
// value. Code memory accesses cross to the correlator domain and hold the bus
// until the answer is back. Writes to RX_EN, CODE_SEQ, PERIODS and BANK are
// forwarded in a control snapshot, and status snapshots from the correlator
// set the STATUS bits and the BANK levels. Both answers from the correlator
// are used from hclk copies, one cycle after they arrive. Version 0x02: a
// BANK read returns ACTIVE and BUSY with the status copy of the same cycle
// applied, as it returns PENDING.
module ahb_regs
  import corr_pkg::*;
(
  input  logic hclk,
  input  logic hresetn,
  input  logic test_enable,

  // AHB-Lite
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic [31:0] hrdata,
  output logic hresp,
  output logic irq,

  // Correlator domain out of reset, synchronized
  input  logic ready,

  // Control snapshot
  input  logic ctrl_busy,
  output logic ctrl_send,
  output logic ctrl_abort,
  output logic [24:0] ctrl_data,

  // Code access
  input  logic code_busy,
  input  logic code_done,
  input  logic [32:0] code_resp,
  output logic code_send,
  output logic code_abort,
  output logic [41:0] code_data,

  // Status snapshot, the hclk copy
  input  logic status_arrival,
  input  logic [10:0] status_data
);

  localparam logic [31:0] ID_VALUE = {16'h5243, 8'h02, 8'(LAGS)};

  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_RX_EN = 3'd1;
  localparam logic [2:0] REG_CODE_SEQ = 3'd2;
  localparam logic [2:0] REG_PERIODS = 3'd3;
  localparam logic [2:0] REG_BANK = 3'd4;
  localparam logic [2:0] REG_STATUS = 3'd5;
  localparam logic [2:0] REG_IRQ_EN = 3'd6;

  logic [3:0] rx_en;
  logic [7:0] code_seq;
  logic [9:0] periods;
  logic [6:0] irq_en;
  logic [6:0] status;
  logic status_arrived;
  logic bank_pending;
  logic bank_active;
  logic frame_busy;
  logic swap_unsent;
  logic ctrl_due;
  logic ready_q;

  // Address phase
  logic address_phase;
  logic size_ok;
  logic aligned;
  logic code_region;
  logic reg_region;
  logic access_bad;
  logic code_refused;

  // After hresetn a commit report of a swap requested before the reset can
  // still be on its way, and would clear the PENDING of a new request. The
  // first snapshot after the reset asks for an echo, and READY shows only
  // once a status snapshot brings it back, after which no report of an
  // older swap can arrive. A clk reset before the echo leaves asks again.
  logic resync_due;
  logic synced;
  logic ready_seen;

  assign ready_seen = ready & synced;

  logic error_start;
  logic code_start;
  logic reg_write_start;
  logic read_start;

  assign address_phase = hsel & htrans[1] & hready & hreadyout;
  assign size_ok = hsize == 3'b010;
  assign aligned = haddr[1:0] == 2'b00;
  assign code_region = haddr[11] ^ haddr[10];
  assign reg_region = haddr[11:5] == '0;
  assign access_bad = ~size_ok | ~aligned;
  assign code_refused = ~ready_seen | (hwrite & bank_pending);
  assign error_start = address_phase & (access_bad | (code_region & code_refused));
  assign code_start = address_phase & ~access_bad & code_region & ~code_refused;
  assign reg_write_start = address_phase & ~access_bad & reg_region & hwrite;
  assign read_start = address_phase & ~hwrite;

  // Data phase bank and word address, on their own gate
  logic addr_clk;
  logic dphase_write;
  logic [8:0] dphase_addr;
  logic dphase_hwrite;

  clock_gate u_addr_gate (
    .clk         (hclk),
    .enable      (address_phase),
    .test_enable (test_enable),
    .gated_clk   (addr_clk)
  );

  always_ff @(posedge addr_clk or negedge hresetn) begin
    if (!hresetn) begin
      dphase_addr <= '0;
      dphase_hwrite <= 1'b0;
    end else begin
      dphase_addr <= {haddr[11], haddr[9:2]};
      dphase_hwrite <= hwrite;
    end
  end

  // Register writes in the data phase
  logic [2:0] write_index;
  logic write_rx_en;
  logic write_code_seq;
  logic write_periods;
  logic write_bank;
  logic write_status;
  logic write_irq_en;
  logic swap_request;
  logic status_gate_en;

  assign write_index = dphase_addr[2:0];
  assign write_rx_en = dphase_write & (write_index == REG_RX_EN);
  assign write_code_seq = dphase_write & (write_index == REG_CODE_SEQ);
  assign write_periods = dphase_write & (write_index == REG_PERIODS);
  assign write_bank = dphase_write & (write_index == REG_BANK);
  assign write_status = dphase_write & (write_index == REG_STATUS);
  assign write_irq_en = dphase_write & (write_index == REG_IRQ_EN);
  assign swap_request = write_bank & hwdata[0] & ready_seen & ~bank_pending;
  assign status_gate_en = write_status | status_arrived;

  // Register file, each register on a gate opened by its writes
  logic rx_en_clk;
  logic code_seq_clk;
  logic periods_clk;
  logic irq_en_clk;
  logic status_clk;
  logic [6:0] status_next;

  clock_gate u_rx_en_gate (
    .clk         (hclk),
    .enable      (write_rx_en),
    .test_enable (test_enable),
    .gated_clk   (rx_en_clk)
  );

  clock_gate u_code_seq_gate (
    .clk         (hclk),
    .enable      (write_code_seq),
    .test_enable (test_enable),
    .gated_clk   (code_seq_clk)
  );

  clock_gate u_periods_gate (
    .clk         (hclk),
    .enable      (write_periods),
    .test_enable (test_enable),
    .gated_clk   (periods_clk)
  );

  clock_gate u_irq_en_gate (
    .clk         (hclk),
    .enable      (write_irq_en),
    .test_enable (test_enable),
    .gated_clk   (irq_en_clk)
  );

  clock_gate u_status_gate (
    .clk         (hclk),
    .enable      (status_gate_en),
    .test_enable (test_enable),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge rx_en_clk or negedge hresetn) begin
    if (!hresetn) begin
      rx_en <= '0;
    end else begin
      rx_en <= hwdata[3:0];
    end
  end

  always_ff @(posedge code_seq_clk or negedge hresetn) begin
    if (!hresetn) begin
      code_seq <= 8'hE4;
    end else begin
      code_seq <= hwdata[7:0];
    end
  end

  always_ff @(posedge periods_clk or negedge hresetn) begin
    if (!hresetn) begin
      periods <= 10'd1;
    end else begin
      periods <= hwdata[9:0];
    end
  end

  always_ff @(posedge irq_en_clk or negedge hresetn) begin
    if (!hresetn) begin
      irq_en <= '0;
    end else begin
      irq_en <= hwdata[6:0];
    end
  end

  assign status_next = (status & ~(write_status ? hwdata[6:0] : 7'h00)) | (status_arrived ? status_data[6:0] : 7'h00);

  always_ff @(posedge status_clk or negedge hresetn) begin
    if (!hresetn) begin
      status <= '0;
    end else begin
      status <= status_next;
    end
  end

  // Bank state and control snapshot. READY low means the correlator domain
  // is in reset and has forgotten any swap, so the request is dropped here too.
  // Every snapshot carries PENDING beside the one-shot request, so the first
  // one after hresetn tells the correlator side to drop its swap as well.
  logic ready_rise;
  logic ctrl_change;
  logic bank_pending_next;
  logic bank_active_next;
  logic frame_busy_next;


  assign ready_rise = ready & ~ready_q;
  assign ctrl_change = write_rx_en | write_code_seq | write_periods | write_bank | ready_rise;
  assign ctrl_send = ctrl_due & ~ctrl_busy & ready;
  assign ctrl_abort = ~ready;
  assign ctrl_data = {resync_due, bank_pending, swap_unsent, periods, code_seq, rx_en};
  assign bank_pending_next = ready & (swap_request | (bank_pending & ~(status_arrived & status_data[7])));

  // The levels that the registers below take at the end of this cycle
  assign bank_active_next = ready & (status_arrived ? status_data[8] : bank_active);
  assign frame_busy_next = ready & (status_arrived ? status_data[9] : frame_busy);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ready_q <= 1'b0;
      status_arrived <= 1'b0;
      ctrl_due <= 1'b1;
      resync_due <= 1'b1;
      synced <= 1'b0;
      swap_unsent <= 1'b0;
      bank_pending <= 1'b0;
      bank_active <= 1'b0;
      frame_busy <= 1'b0;
      irq <= 1'b0;
    end else begin
      ready_q <= ready;
      status_arrived <= status_arrival;
      ctrl_due <= ctrl_change | (ctrl_due & ~ctrl_send);
      resync_due <= (resync_due & ~ctrl_send) | (ready_rise & ~synced);
      synced <= synced | (status_arrived & status_data[10]);
      swap_unsent <= ready & (swap_request | (swap_unsent & ~ctrl_send));
      bank_pending <= bank_pending_next;
      if (!ready) begin
        bank_active <= 1'b0;
        frame_busy <= 1'b0;
      end else if (status_arrived) begin
        bank_active <= status_data[8];
        frame_busy <= status_data[9];
      end
      irq <= (status & irq_en) != '0;
    end
  end

  // Register reads, with the data phase write forwarded and the BANK levels
  // with this cycle's request, commit and status copy applied
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (haddr[4:2])
      REG_ID: begin
        read_value = ID_VALUE;
      end
      REG_RX_EN: begin
        read_value[3:0] = write_rx_en ? hwdata[3:0] : rx_en;
      end
      REG_CODE_SEQ: begin
        read_value[7:0] = write_code_seq ? hwdata[7:0] : code_seq;
      end
      REG_PERIODS: begin
        read_value[9:0] = write_periods ? hwdata[9:0] : periods;
      end
      REG_BANK: begin
        read_value[3:0] = {frame_busy_next, ready_seen, bank_pending_next, bank_active_next};
      end
      REG_STATUS: begin
        read_value[6:0] = status_next;
      end
      REG_IRQ_EN: begin
        read_value[6:0] = write_irq_en ? hwdata[6:0] : irq_en;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // Code answer, copied on its own gate when it arrives and sent on the bus
  // from the copy in the next cycle
  logic code_wait;
  logic code_sent;
  logic reply_take;
  logic reply_clk;
  logic reply_due;
  logic [32:0] code_reply;

  assign reply_take = code_wait & ready & code_done;

  clock_gate u_reply_gate (
    .clk         (hclk),
    .enable      (reply_take),
    .test_enable (test_enable),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk or negedge hresetn) begin
    if (!hresetn) begin
      code_reply <= '0;
    end else begin
      code_reply <= code_resp;
    end
  end

  // Read data, on a gate opened by reads and code answers
  logic rdata_clk;
  logic rdata_load;

  assign rdata_load = read_start | reply_due;

  clock_gate u_rdata_gate (
    .clk         (hclk),
    .enable      (rdata_load),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (reply_due) begin
      hrdata <= code_reply[31:0];
    end else begin
      hrdata <= (reg_region & ~access_bad) ? read_value : '0;
    end
  end

  // Code access
  assign code_send = code_wait & ~code_sent & ~code_busy & ready;
  assign code_abort = ~ready;
  assign code_data = {dphase_addr, dphase_hwrite, hwdata};

  // Response. An ERROR takes two cycles, the first with hreadyout low.
  logic error_first;

  assign error_first = hresp & ~hreadyout;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      dphase_write <= 1'b0;
      code_wait <= 1'b0;
      code_sent <= 1'b0;
      reply_due <= 1'b0;
    end else begin
      dphase_write <= reg_write_start;
      reply_due <= reply_take;
      if (error_first) begin
        hreadyout <= 1'b1;
      end else if (reply_due) begin
        hresp <= code_reply[32];
        hreadyout <= ~code_reply[32];
      end else if (code_wait) begin
        if (code_send) begin
          code_sent <= 1'b1;
        end
        if (!ready) begin
          hresp <= 1'b1;
          code_wait <= 1'b0;
        end else if (code_done) begin
          code_wait <= 1'b0;
        end
      end else begin
        hreadyout <= ~(error_start | code_start);
        hresp <= error_start;
        code_wait <= code_start;
        code_sent <= 1'b0;
      end
    end
  end

endmodule
