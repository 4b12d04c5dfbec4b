`timescale 1ns/1ps

module four_state_tb;

  reg         core_clk = 1'b0;
  reg         fabric_clk = 1'b0;
  reg         rst_core_n = 1'b1;
  reg         rst_fabric_n = 1'b1;
  reg  [31:0] aes_line = 32'd0;
  reg  [4:0]  madi0_symbol = 5'd0;
  reg         madi0_valid = 1'b0;
  reg  [4:0]  madi1_symbol = 5'd0;
  reg         madi1_valid = 1'b0;
  reg         rtr_req_valid = 1'b0;
  reg  [7:0]  rtr_req_channel = 8'd0;
  reg         ahb_hsel = 1'b0;
  reg  [11:0] ahb_haddr = 12'd0;
  reg  [1:0]  ahb_htrans = 2'd0;
  reg         ahb_hwrite = 1'b0;
  reg  [2:0]  ahb_hsize = 3'd2;
  reg  [31:0] ahb_hwdata = 32'd0;

  wire        rtr_rsp_valid;
  wire [31:0] rtr_rsp_sample;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire        ahb_irq;
  wire [7:0]  scan_out;

  // the block is the only slave on its bus
  wire        ahb_hready = ahb_hreadyout;

  afb dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .aes_line(aes_line),
    .madi0_symbol(madi0_symbol),
    .madi0_valid(madi0_valid),
    .madi1_symbol(madi1_symbol),
    .madi1_valid(madi1_valid),
    .rtr_req_valid(rtr_req_valid),
    .rtr_req_channel(rtr_req_channel),
    .rtr_rsp_valid(rtr_rsp_valid),
    .rtr_rsp_sample(rtr_rsp_sample),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq)
  );

  always #3.571 core_clk = ~core_clk;
  always #10.0 fabric_clk = ~fabric_clk;

  // AES3 line at 96 kHz, the same stream on every port
  localparam real UI_NS = 81.380;
  reg         level = 1'b0;
  reg  [63:0] cells;
  integer     subframe = 0;
  integer     ui;

  task make_subframe;
    reg [7:0]  preamble;
    reg [27:0] data;
    integer    slot;
    begin
      if (subframe % 2)
        preamble = 8'b11100100;
      else if ((subframe / 2) % 192 == 0)
        preamble = 8'b11101000;
      else
        preamble = 8'b11100010;
      if (level)
        preamble = ~preamble;
      cells[63:56] = preamble;
      level = preamble[0];
      data = {3'b000, 1'b0, subframe[15:0], 8'hA5};
      data[27] = ^data[26:0];
      for (slot = 0; slot < 28; slot = slot + 1) begin
        level = ~level;
        cells[55 - 2 * slot] = level;
        if (data[slot])
          level = ~level;
        cells[54 - 2 * slot] = level;
      end
    end
  endtask

  reg line_now = 1'b0;
  initial begin
    forever begin
      make_subframe;
      for (ui = 63; ui >= 0; ui = ui - 1) begin
        line_now = cells[ui];
        #(UI_NS);
      end
      subframe = subframe + 1;
    end
  end

  // lines arrive retimed to the core clock
  always @(posedge core_clk)
    aes_line <= {32{line_now}};

  // checks
  reg     checking = 1'b0;
  integer failures = 0;
  integer core_checks = 0;
  integer fabric_checks = 0;
  integer responses = 0;
  integer stored = 0;
  integer reads = 0;

  task fail;
    input [8*64-1:0] what;
    begin
      failures = failures + 1;
      if (failures <= 20)
        $display("FAIL: %0s unknown at %0.1f ns", what, $realtime);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      core_checks = core_checks + 1;
      if (^rtr_rsp_valid === 1'bx)
        fail("rtr_rsp_valid");
      if (^scan_out === 1'bx)
        fail("scan_out");
      if (rtr_rsp_valid === 1'b1) begin
        responses = responses + 1;
        if (rtr_rsp_sample[31] === 1'b1)
          stored = stored + 1;
        if (^rtr_rsp_sample === 1'bx)
          fail("rtr_rsp_sample");
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      fabric_checks = fabric_checks + 1;
      if (^ahb_hreadyout === 1'bx)
        fail("ahb_hreadyout");
      if (^ahb_hresp === 1'bx)
        fail("ahb_hresp");
      if (^ahb_irq === 1'bx)
        fail("ahb_irq");
    end
  end

  // AHB transfers
  reg [31:0] read_data;
  reg        read_error;

  task ahb_transfer;
    input        write;
    input [11:0] address;
    input [31:0] wdata;
    integer      waits;
    begin
      @(posedge fabric_clk);
      #1;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = address;
      ahb_hwrite = write;
      ahb_hsize = 3'd2;
      waits = 0;
      @(posedge fabric_clk);
      while (ahb_hreadyout !== 1'b1 && waits < 2000) begin
        waits = waits + 1;
        @(posedge fabric_clk);
      end
      #1;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = wdata;
      @(posedge fabric_clk);
      while (ahb_hreadyout !== 1'b1 && waits < 2000) begin
        waits = waits + 1;
        @(posedge fabric_clk);
      end
      if (waits >= 2000) begin
        failures = failures + 1;
        $display("FAIL: transfer to 0x%03h never ends", address);
      end
      read_data = ahb_hrdata;
      read_error = ahb_hresp;
      if (^ahb_hresp === 1'bx)
        fail("ahb_hresp at the end of a transfer");
      if (!write && ahb_hresp === 1'b0) begin
        reads = reads + 1;
        if (^ahb_hrdata === 1'bx)
          fail("ahb_hrdata of a read");
      end
      $display("ahb %0s 0x%03h: %h%0s", write ? "write" : "read ", address, write ? wdata : read_data,
               read_error ? " error" : "");
    end
  endtask

  // router requests, every source, one a cycle in bursts
  reg requesting = 1'b0;
  always @(posedge core_clk) begin
    rtr_req_valid <= requesting & ($random % 4 != 0);
    rtr_req_channel <= $random;
  end

  integer step;
  initial begin
    // both resets high with the state unknown, then low for their minimum times
    repeat (4) @(posedge fabric_clk);
    #1;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (2) @(posedge fabric_clk);
    #1;
    rst_fabric_n = 1'b1;
    #20.0;
    rst_core_n = 1'b1;
    checking = 1'b1;
    requesting = 1'b1;

    repeat (8) @(posedge fabric_clk);
    ahb_transfer(0, 12'h000, 0);
    ahb_transfer(0, 12'h800, 0);
    ahb_transfer(1, 12'h020, 32'h0000_1f1f);
    ahb_transfer(1, 12'h01c, 32'hffff_ffff);
    ahb_transfer(0, 12'h018, 0);
    ahb_transfer(0, 12'h014, 0);
    ahb_transfer(0, 12'h010, 0);
    ahb_transfer(0, 12'h00c, 0);
    ahb_transfer(0, 12'h024, 0);
    ahb_transfer(0, 12'h003, 0);

    for (step = 0; step < 12; step = step + 1) begin
      repeat (200) @(posedge fabric_clk);
      ahb_transfer(0, 12'h00c, 0);
      ahb_transfer(0, 12'h018, 0);
      ahb_transfer(0, 12'h840, 0);
    end

    checking = 1'b0;
    $display("checked %0d core and %0d fabric cycles, %0d router responses (%0d stored words), %0d reads",
             core_checks, fabric_checks, responses, stored, reads);
    if (responses == 0 || reads == 0) begin
      failures = failures + 1;
      $display("FAIL: no router response or no read was seen");
    end
    if (failures)
      $display("CHECK FAIL");
    else
      $display("CHECK PASS");
    $finish;
  end

endmodule
