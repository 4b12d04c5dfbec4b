`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int BITS = 256;
  localparam int CYCLES = LONGEST + BITS;
  localparam int OFF_CYCLES = 64;

  logic       core_clk = 1'b0;
  logic       fabric_clk = 1'b0;
  logic       test_mode = 1'b1;
  logic [7:0] scan_in = 8'd0;
  wire  [7:0] scan_out;

  afb dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .rst_core_n(1'b1),
    .rst_fabric_n(1'b1),
    .scan_en(1'b1),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .aes_line(32'd0),
    .madi0_symbol(5'd0),
    .madi0_valid(1'b0),
    .madi1_symbol(5'd0),
    .madi1_valid(1'b0),
    .rtr_req_valid(1'b0),
    .rtr_req_channel(8'd0),
    .rtr_rsp_valid(),
    .rtr_rsp_sample(),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .ahb_hrdata(),
    .ahb_irq()
  );

  // both tester clocks at 25 MHz, in phase
  always #20 core_clk = ~core_clk;
  always #20 fabric_clk = ~fabric_clk;

  // a pseudo-random stream for each chain, from its own seed
  bit     pattern [8][CYCLES];
  int     errors [8];
  int     compared [8];
  int     failures = 0;
  int     age;
  logic [31:0] lfsr;

  initial begin
    for (int chain = 0; chain < 8; chain++) begin
      lfsr = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][cycle] = lfsr[31];
      end
    end

    // shift: the bit set up before edge m leaves scan_out before edge m + LENGTH
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < 8; chain++) begin
        age = cycle - LENGTH[chain];
        if (LENGTH[chain] > 0 && age >= 0 && age < BITS) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][age] ^ INVERT[chain])) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("FAIL: chain %0d bit %0d: scan_out %b, expected %b", chain, age, scan_out[chain],
                       pattern[chain][age] ^ INVERT[chain]);
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end
    for (int chain = 0; chain < 8; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d wrong", chain, LENGTH[chain], compared[chain],
               errors[chain]);
      if (LENGTH[chain] == 0 || errors[chain] != 0 || compared[chain] != BITS)
        failures++;
    end

    // scan_out stays low outside test mode while the chains hold ones
    test_mode = 1'b0;
    scan_in = 8'hff;
    for (int cycle = 0; cycle < OFF_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (scan_out !== 8'd0) begin
        failures++;
        if (failures < 20)
          $display("FAIL: scan_out %b with test_mode low", scan_out);
      end
    end
    $display("scan_out low for %0d cycles with test_mode low", OFF_CYCLES);

    if (failures)
      $display("CHECK FAIL");
    else
      $display("CHECK PASS");
    $finish;
  end

endmodule
