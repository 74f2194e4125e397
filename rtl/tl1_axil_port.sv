// AXI4-Lite slave handshakes, one write and one read at a time.
// A write executes for one cycle once its address and data are both taken,
// and its response follows at the same edge. A read takes its address, reads
// the register in the next cycle and answers at the edge after.
module tl1_axil_port (
  input  logic        reg_clk,
  input  logic        run,
  input  logic        port_en,
  input  logic        response_en,
  input  logic        take_en,
  input  logic        response_take_en,

  // AXI4-Lite slave
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,

  // register access, by word address
  output logic        write_en,
  output logic [9:0]  write_addr,
  output logic [31:0] write_data,
  output logic [3:0]  write_strb,
  output logic [9:0]  read_addr,
  input  logic [31:0] read_data
);

  logic aw_ready_q;
  logic w_ready_q;
  logic b_valid_q;
  logic ar_ready_q;
  logic r_valid_q;
  logic aw_take;
  logic w_take;
  logic b_take;
  logic ar_take;
  logic r_take;
  logic read_load;

  assign s_axil_awready = aw_ready_q & port_en;
  assign s_axil_wready = w_ready_q & port_en;
  assign s_axil_bvalid = b_valid_q & response_en;
  assign s_axil_arready = ar_ready_q & port_en;
  assign s_axil_rvalid = r_valid_q & response_en;

  assign aw_take = s_axil_awvalid & aw_ready_q & take_en;
  assign w_take = s_axil_wvalid & w_ready_q & take_en;
  assign b_take = b_valid_q & response_take_en & s_axil_bready;
  assign ar_take = s_axil_arvalid & ar_ready_q & take_en;
  assign r_take = r_valid_q & response_take_en & s_axil_rready;

  // write
  assign write_en = ~aw_ready_q & ~w_ready_q & ~b_valid_q;

  always_ff @(posedge reg_clk) begin
    if (!run) begin
      aw_ready_q <= 1'b1;
      w_ready_q <= 1'b1;
      b_valid_q <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_ready_q <= 1'b0;
      end
      if (w_take) begin
        w_ready_q <= 1'b0;
      end
      if (write_en) begin
        b_valid_q <= 1'b1;
      end
      if (b_take) begin
        b_valid_q <= 1'b0;
        aw_ready_q <= 1'b1;
        w_ready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (aw_take) begin
      write_addr <= s_axil_awaddr[11:2];
    end
    if (w_take) begin
      write_data <= s_axil_wdata;
      write_strb <= s_axil_wstrb;
    end
  end

  // read
  assign read_load = ~ar_ready_q & ~r_valid_q;

  always_ff @(posedge reg_clk) begin
    if (!run) begin
      ar_ready_q <= 1'b1;
      r_valid_q <= 1'b0;
    end else begin
      if (ar_take) begin
        ar_ready_q <= 1'b0;
      end
      if (read_load) begin
        r_valid_q <= 1'b1;
      end
      if (r_take) begin
        r_valid_q <= 1'b0;
        ar_ready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (ar_take) begin
      read_addr <= s_axil_araddr[11:2];
    end
    if (read_load) begin
      s_axil_rdata <= read_data;
    end
  end

endmodule
