// AHB-Lite slave and register file on hclk.
// Reads are answered without wait states from data registered in the address
// phase. Register writes take effect at the end of the data phase, and the
// read mux looks at the next register values, so a read right after a write
// returns the written value. A DESC write is decided in its third data phase
// cycle, or later while the previous commit is still crossing. The two cycles
// before it let a core reset that fell before the address phase pass the
// two-flop synchronizer to core_down, whichever edge its first flop resolved
// on, so that such a write is refused.

module prase_ahb_slave
  import prase_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  // bus
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  // core state, synchronized
  input  logic        core_down,
  input  logic        engine_busy,

  // descriptor commit
  output logic        desc_commit,
  output descriptor_t desc_last,
  input  logic        desc_busy,
  input  logic [1:0]  desc_pops,

  // reports
  input  logic        report_valid,
  input  logic [59:0] report
);

  localparam logic [31:0] ID_VALUE = 32'h5043_4845;

  // word addresses
  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CTRL = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_DESC = 3'd3;
  localparam logic [2:0] REG_RES0 = 3'd4;
  localparam logic [2:0] REG_RES1 = 3'd5;
  localparam logic [2:0] REG_ERRINFO = 3'd6;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_WRITE,
    PHASE_DESC_FIRST,
    PHASE_DESC_SECOND,
    PHASE_DESC,
    PHASE_ERROR,
    PHASE_ERROR_LAST
  } phase_t;

  phase_t     phase;
  phase_t     phase_next;
  logic [2:0] write_reg;

  // registers
  logic [3:0]  ctrl;
  logic [3:0]  flags;
  logic [1:0]  credits;
  logic        core_down_last;
  logic [15:0] res_offset;
  logic [15:0] res_rate;
  logic [15:0] res_snr;
  logic [7:0]  res_tag;
  logic [7:0]  res_count;
  logic [31:0] res1;
  logic [7:0]  err_tag;
  logic [2:0]  err_cause;
  logic [7:0]  err_count;

  // address phase
  logic       transfer;
  logic       known;
  logic       legal;
  logic [2:0] address_reg;

  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign known = ahb_haddr[1:0] == 2'b00 && ahb_haddr[11:2] <= 10'd6;
  assign legal = known && ahb_hsize == 3'd2;
  assign address_reg = ahb_haddr[4:2];

  // descriptor check
  descriptor_t written;
  logic        too_many_groups;
  logic        desc_error;

  assign written = descriptor_t'(ahb_hwdata);

  // ceil(L/tones) > 256
  always_comb begin
    unique case (written.tones)
      TONES_12: too_many_groups = 1'b0;
      TONES_6:  too_many_groups = written.length_m1 >= 11'd1536;
      TONES_3:  too_many_groups = written.length_m1 >= 11'd768;
      default:  too_many_groups = written.length_m1 >= 11'd256;
    endcase
  end

  assign desc_error = core_down || credits == 2'd0 || too_many_groups;
  assign desc_commit = phase == PHASE_DESC && !desc_busy && !desc_error;

  // data phase sequence
  always_comb begin
    phase_next = PHASE_IDLE;
    if (phase == PHASE_DESC_FIRST) begin
      phase_next = PHASE_DESC_SECOND;
    end else if (phase == PHASE_DESC_SECOND) begin
      phase_next = PHASE_DESC;
    end else if (phase == PHASE_DESC) begin
      if (desc_busy) begin
        phase_next = PHASE_DESC;
      end else if (desc_error) begin
        phase_next = PHASE_ERROR;
      end
    end else if (phase == PHASE_ERROR) begin
      phase_next = PHASE_ERROR_LAST;
    end else if (transfer) begin
      if (!legal) begin
        phase_next = PHASE_ERROR;
      end else if (ahb_hwrite) begin
        phase_next = address_reg == REG_DESC ? PHASE_DESC_FIRST : PHASE_WRITE;
      end
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase <= PHASE_IDLE;
      write_reg <= '0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      phase <= phase_next;
      if (transfer) begin
        write_reg <= address_reg;
      end
      ahb_hreadyout <= phase_next == PHASE_IDLE || phase_next == PHASE_WRITE || phase_next == PHASE_ERROR_LAST;
      ahb_hresp <= phase_next == PHASE_ERROR || phase_next == PHASE_ERROR_LAST;
    end
  end

  // register writes and events
  logic       write_ctrl;
  logic       write_status;
  logic [3:0] clear_flags;
  logic       result_arrives;
  logic       drop_arrives;
  logic       report_lost;
  logic       repush;
  logic [3:0] ctrl_next;
  logic [3:0] flags_next;
  logic       read_res0;

  assign write_ctrl = phase == PHASE_WRITE && write_reg == REG_CTRL;
  assign write_status = phase == PHASE_WRITE && write_reg == REG_STATUS;
  assign clear_flags = write_status ? ahb_hwdata[3:0] : 4'd0;

  assign result_arrives = report_valid && report[58:56] == 3'd0;
  assign drop_arrives = report_valid && report[58:56] >= DROP_MISSING_LAST
                        && report[58:56] <= DROP_TAG_AHEAD;
  assign report_lost = report_valid && report[59];
  assign repush = core_down_last && !core_down;

  assign ctrl_next = write_ctrl ? ahb_hwdata[3:0] : ctrl;

  // a new event wins over a clear in the same cycle
  assign flags_next[0] = (flags[0] && !clear_flags[0]) || result_arrives;
  assign flags_next[1] = (flags[1] && !clear_flags[1]) || drop_arrives;
  assign flags_next[2] = (flags[2] && !clear_flags[2]) || repush;
  assign flags_next[3] = (flags[3] && !clear_flags[3]) || report_lost
                         || (result_arrives && flags[0]);

  assign read_res0 = transfer && legal && !ahb_hwrite && address_reg == REG_RES0;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl <= '0;
      flags <= '0;
      core_down_last <= 1'b0;
      ahb_irq <= 1'b0;
    end else begin
      ctrl <= ctrl_next;
      flags <= flags_next;
      core_down_last <= core_down;
      ahb_irq <= |(ctrl_next & flags_next);
    end
  end

  // credits
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      credits <= 2'd2;
    end else if (core_down) begin
      credits <= 2'd2;
    end else begin
      credits <= credits + desc_pops - {1'b0, desc_commit};
    end
  end

  // last committed descriptor, also the bus that crosses
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      desc_last <= '0;
    end else if (desc_commit) begin
      desc_last <= written;
    end
  end

  // results
  result_t arrived;
  assign arrived = result_t'(report[55:0]);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      res_offset <= '0;
      res_rate <= '0;
      res_snr <= '0;
      res_tag <= '0;
      res_count <= '0;
    end else if (result_arrives) begin
      res_offset <= arrived.offset;
      res_rate <= arrived.rate;
      res_snr <= arrived.snr;
      res_tag <= arrived.tag;
      res_count <= res_count + 8'd1;
    end
  end

  // RES1 copy, taken from the result that the RES0 read returns
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      res1 <= '0;
    end else if (read_res0) begin
      res1 <= {res_count, res_tag, res_snr};
    end
  end

  // drops
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      err_tag <= '0;
      err_cause <= '0;
      err_count <= '0;
    end else if (drop_arrives) begin
      err_tag <= arrived.tag;
      err_cause <= report[58:56];
      err_count <= err_count + 8'd1;
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    unique case (address_reg)
      REG_ID:      read_value = ID_VALUE;
      REG_CTRL:    read_value = {28'd0, ctrl_next};
      REG_STATUS:  read_value = {24'd0, engine_busy, core_down, credits, flags_next};
      REG_DESC:    read_value = desc_last;
      REG_RES0:    read_value = {res_rate, res_offset};
      REG_RES1:    read_value = res1;
      REG_ERRINFO: read_value = {8'd0, err_count, 5'd0, err_cause, err_tag};
      default:     read_value = '0;
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_hrdata <= '0;
    end else if (transfer && legal && !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end else begin
      ahb_hrdata <= '0;
    end
  end

endmodule
