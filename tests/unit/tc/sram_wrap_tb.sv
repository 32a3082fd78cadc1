// Unit bench of the four SRAM wrappers and the small cell wrappers.
`timescale 1ns/1ps
module sram_wrap_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #4.2553 clk = ~clk;

  // FUNCTIONAL PORTS
  logic        men, wen, ren;
  logic [8:0]  addr;
  logic [63:0] din;
  logic        b_men, b_wen, b_ren;
  logic [8:0]  b_addr;
  logic [63:0] b_din;
  logic        func_block;

  // BIST BUS
  logic       bist_en_a, bist_en_b;
  logic       bist_men, bist_wen, bist_ren;
  logic [8:0] bist_addr;
  logic       bist_data, bist_cmp, bist_port_b, bist_clear;

  logic [63:0] dout_1p64;
  logic [31:0] dout_1p32;
  logic [15:0] a_dout_2p16, b_dout_2p16;
  logic [31:0] a_dout_2p32, b_dout_2p32;
  logic [3:0]  fail;

  sram_1p_512x64 u_1p64 (
    .clk, .rst_n, .men, .wen, .ren, .addr, .din, .dout(dout_1p64), .func_block,
    .bist_en_a, .bist_men, .bist_wen, .bist_ren, .bist_addr, .bist_data, .bist_cmp,
    .bist_port_b, .bist_clear, .bist_fail(fail[0])
  );

  sram_1p_512x32 u_1p32 (
    .clk, .rst_n, .men, .wen, .ren, .addr, .din(din[31:0]), .dout(dout_1p32), .func_block,
    .bist_en_a, .bist_men, .bist_wen, .bist_ren, .bist_addr, .bist_data, .bist_cmp,
    .bist_port_b, .bist_clear, .bist_fail(fail[1])
  );

  sram_2p_512x16 u_2p16 (
    .clk, .rst_n,
    .a_men(men), .a_wen(wen), .a_ren(ren), .a_addr(addr), .a_din(din[15:0]), .a_dout(a_dout_2p16),
    .b_men, .b_wen, .b_ren, .b_addr, .b_din(b_din[15:0]), .b_dout(b_dout_2p16),
    .func_block, .bist_en_a, .bist_en_b, .bist_men, .bist_wen, .bist_ren, .bist_addr,
    .bist_data, .bist_cmp, .bist_port_b, .bist_clear, .bist_fail(fail[2])
  );

  sram_2p_512x32 u_2p32 (
    .clk, .rst_n,
    .a_men(men), .a_wen(wen), .a_ren(ren), .a_addr(addr), .a_din(din[31:0]), .a_dout(a_dout_2p32),
    .b_men, .b_wen, .b_ren, .b_addr, .b_din(b_din[31:0]), .b_dout(b_dout_2p32),
    .func_block, .bist_en_a, .bist_en_b, .bist_men, .bist_wen, .bist_ren, .bist_addr,
    .bist_data, .bist_cmp, .bist_port_b, .bist_clear, .bist_fail(fail[3])
  );

  // CELL WRAPPERS
  logic gate_en, scan_en, test_mode, mux_sel;
  logic gclk, mux_y, buf_y, scan_y;

  clk_gate     u_gate (.clk, .enable(gate_en), .scan_en, .gclk);
  clk_mux      u_cmux (.a0(clk), .a1(gate_en), .sel(mux_sel), .y(mux_y));
  ctrl_buf     u_cbuf (.a(test_mode), .y(buf_y));
  scan_en_gate u_sand (.scan_en, .test_mode, .y(scan_y));

  function automatic logic [63:0] pattern(input int a);
    return {32'hC0DE0000 | 32'(a), 32'h5A5A0000 ^ 32'(a * 977)};
  endfunction

  task automatic idle_ports();
    men = 1'b0;
    wen = 1'b0;
    ren = 1'b0;
    b_men = 1'b0;
    b_wen = 1'b0;
    b_ren = 1'b0;
  endtask

  // Stimulus changes just after an edge, as if from the owner's registers.
  task automatic step(int n = 1);
    repeat (n) @(posedge clk);
    #1;
  endtask

  // One access on port A, issued from registers as the owner would.
  task automatic a_access(input logic write, input int a, input logic [63:0] d);
    men = 1'b1;
    wen = write;
    ren = ~write;
    addr = 9'(a);
    din = d;
    step();
    idle_ports();
  endtask

  task automatic b_access(input logic write, input int a, input logic [63:0] d);
    b_men = 1'b1;
    b_wen = write;
    b_ren = ~write;
    b_addr = 9'(a);
    b_din = d;
    step();
    idle_ports();
  endtask

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      $display("BENCH ERROR %s: got %h, want %h", what, got, want);
      errors++;
    end
  endtask

  // Address register set at edge E0: data in dout during the cycle after E0+2.
  task automatic a_read_check(input string what, input int a, input logic [63:0] want);
    a_access(1'b0, a, '0);
    step(1);
    #1;
    check({what, " 1p64"}, dout_1p64, want);
    check({what, " 1p32"}, 64'(dout_1p32), 64'(want[31:0]));
    check({what, " 2p16 A"}, 64'(a_dout_2p16), 64'(want[15:0]));
    check({what, " 2p32 A"}, 64'(a_dout_2p32), 64'(want[31:0]));
  endtask

  task automatic b_read_check(input string what, input int a, input logic [63:0] want);
    b_access(1'b0, a, '0);
    step(1);
    #1;
    check({what, " 2p16 B"}, 64'(b_dout_2p16), 64'(want[15:0]));
    check({what, " 2p32 B"}, 64'(b_dout_2p32), 64'(want[31:0]));
  endtask

  task automatic bist_op(input logic write, input int a, input logic data, input logic cmp);
    bist_men = 1'b1;
    bist_wen = write;
    bist_ren = ~write;
    bist_addr = 9'(a);
    bist_data = data;
    bist_cmp = cmp;
    step();
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_cmp = 1'b0;
  endtask

  task automatic check_fail(input string what, input logic [3:0] want);
    step(6);
    if (fail !== want) begin
      $display("BENCH ERROR %s: fail %b, want %b", what, fail, want);
      errors++;
    end
  endtask

  initial begin
    idle_ports();
    addr = '0;
    din = '0;
    b_addr = '0;
    b_din = '0;
    func_block = 1'b0;
    bist_en_a = 1'b0;
    bist_en_b = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = '0;
    bist_data = 1'b0;
    bist_cmp = 1'b0;
    bist_port_b = 1'b0;
    bist_clear = 1'b0;
    gate_en = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    mux_sel = 1'b0;

    step(3);
    rst_n = 1'b1;
    step(2);

    // FUNCTIONAL WRITE AND READ
    for (int a = 0; a < 8; a++) begin
      a_access(1'b1, a * 37, pattern(a));
    end
    for (int a = 0; a < 8; a++) begin
      a_read_check($sformatf("port A read %0d", a), a * 37, pattern(a));
    end
    for (int a = 0; a < 8; a++) begin
      b_read_check($sformatf("port B read %0d", a), a * 37, pattern(a));
    end
    b_access(1'b1, 400, pattern(99));
    a_access(1'b0, 400, '0);
    #1;
    check("1p64 holds its last read", dout_1p64, pattern(7));
    step(1);
    #1;
    check("2p16 A after B write", 64'(a_dout_2p16), 64'(pattern(99)[15:0]));
    check("2p32 A after B write", 64'(a_dout_2p32), 64'(pattern(99)[31:0]));

    // Back-to-back reads keep one result per cycle.
    fork
      begin
        a_access(1'b0, 0, '0);
        a_access(1'b0, 37, '0);
      end
      begin
        step(1);
        #1;
        if (dout_1p64 === pattern(0)) begin
          $display("BENCH ERROR read data one cycle early");
          errors++;
        end
        step(1);
        #1;
        check("back-to-back first", dout_1p64, pattern(0));
        step(1);
        #1;
        check("back-to-back second", dout_1p64, pattern(1));
      end
    join

    // BLOCKED ACCESS
    func_block = 1'b1;
    a_access(1'b1, 74, 64'hDEAD_BEEF_DEAD_BEEF);
    func_block = 1'b0;
    step();
    a_read_check("write under func_block", 74, pattern(2));

    // BIST ENTRY ON PORT A
    func_block = 1'b1;
    step(2);
    bist_en_a = 1'b1;
    step(3);
    bist_clear = 1'b1;
    step();
    bist_clear = 1'b0;
    bist_op(1'b1, 5, 1'b1, 1'b0);
    bist_op(1'b1, 6, 1'b0, 1'b0);
    bist_op(1'b0, 5, 1'b1, 1'b1);
    bist_op(1'b0, 6, 1'b0, 1'b1);
    check_fail("matching reads", 4'b0000);
    bist_op(1'b0, 5, 1'b0, 1'b1);
    check_fail("mismatching read", 4'b1111);
    bist_clear = 1'b1;
    step();
    bist_clear = 1'b0;
    check_fail("after clear", 4'b0000);
    bist_op(1'b0, 6, 1'b1, 1'b0);
    check_fail("read without compare", 4'b0000);

    // SWITCH TO PORT B
    step(3);
    bist_port_b = 1'b1;
    bist_en_a = 1'b0;
    bist_en_b = 1'b1;
    step(3);
    bist_op(1'b0, 5, 1'b1, 1'b1);
    check_fail("port B matching read", 4'b0000);
    bist_op(1'b1, 5, 1'b0, 1'b0);
    bist_op(1'b0, 5, 1'b1, 1'b1);
    check_fail("port B mismatching read", 4'b1100);

    // BIST EXIT
    step(3);
    bist_en_b = 1'b0;
    bist_port_b = 1'b0;
    step(2);
    func_block = 1'b0;
    step();
    a_read_check("BIST zeros", 6, 64'h0);
    a_access(1'b0, 5, '0);
    step(1);
    #1;
    check("1p64 BIST ones", dout_1p64, '1);
    check("1p32 BIST ones", 64'(dout_1p32), 64'hFFFF_FFFF);
    check("2p16 BIST port B zeros", 64'(a_dout_2p16), 64'h0);

    // Deliberate misuse: the wrapper checks must stop the run.
    if ($test$plusargs("bad_bist_en")) begin
      func_block = 1'b0;
      men = 1'b1;
      ren = 1'b1;
      addr = 9'd1;
      bist_en_a = 1'b1;
      step(3);
      idle_ports();
    end
    if ($test$plusargs("bad_collision")) begin
      men = 1'b1;
      wen = 1'b1;
      addr = 9'd9;
      b_men = 1'b1;
      b_ren = 1'b1;
      b_addr = 9'd9;
      step();
      idle_ports();
    end

    // CELL WRAPPERS
    check("ctrl_buf low", 64'(buf_y), 64'(0));
    test_mode = 1'b1;
    scan_en = 1'b1;
    step();
    #1;
    check("ctrl_buf high", 64'(buf_y), 64'(1));
    check("scan_en_gate on", 64'(scan_y), 64'(1));
    test_mode = 1'b0;
    step();
    #1;
    check("scan_en_gate off", 64'(scan_y), 64'(0));
    scan_en = 1'b0;
    gate_en = 1'b0;
    step();
    @(negedge clk);
    #1;
    check("clk_gate off", 64'(gclk), 64'(0));
    gate_en = 1'b1;
    step();
    @(posedge clk);
    #1;
    check("clk_gate on", 64'(gclk), 64'(1));
    mux_sel = 1'b1;
    gate_en = 1'b0;
    step();
    #1;
    check("clk_mux a1", 64'(mux_y), 64'(0));
    mux_sel = 1'b0;
    step();
    #1;
    check("clk_mux a0", 64'(mux_y), 64'(1));

    step(4);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("unit bench failed");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
