`timescale 1ns/1ps

module mdio_monitor_tb;
  localparam real CLK_NS = 8.5106;

  logic mdc = 1'b1;
  logic master_out = 1'b0;
  logic master_oe = 1'b1;
  wire mdio;

  pullup (mdio);
  assign mdio = master_oe ? master_out : 1'bz;

  mdio_phy u_phy (.mdc(mdc), .mdio(mdio));

  // one bit slot, MDIO moved offset clk cycles after MDC falls
  task automatic slot(input bit value, input real offset);
    mdc = 1'b0;
    #(offset * CLK_NS) master_out = value;
    #((24.0 - offset) * CLK_NS) mdc = 1'b1;
    #(24.0 * CLK_NS);
  endtask

  task automatic expect_count(input string name, input int expected);
    if (u_phy.early_changes == expected) begin
      $display("PASS %s: %0d changes counted", name, u_phy.early_changes);
    end else begin
      $display("FAIL %s: %0d changes counted, expected %0d", name, u_phy.early_changes, expected);
    end
  endtask

  initial begin
    u_phy.clk_ns = CLK_NS;

    // reset at time 0: MDC falls from its start value, MDIO goes to its idle 1
    mdc = 1'b0;
    #0 master_out = 1'b1;
    #(500 * CLK_NS);
    expect_count("reset at time 0", 0);

    // good master: every change 12 clk cycles into MDC low
    for (int i = 0; i < 16; i++) slot(i[0], 12.0);
    expect_count("changes at mid-low", 0);

    // bad master: 3 changes 2 clk cycles after the fall
    for (int i = 0; i < 3; i++) begin
      slot(1'b0, 12.0);
      slot(1'b1, 2.0);
    end
    expect_count("changes 2 cycles after the fall", 3);

    // bad master: 1 change while MDC is high
    mdc = 1'b0;
    #(24.0 * CLK_NS) mdc = 1'b1;
    #(10.0 * CLK_NS) master_out = 1'b0;
    #(14.0 * CLK_NS) mdc = 1'b0;
    #(500 * CLK_NS);
    expect_count("change with MDC high", 4);

    $display("DONE");
    $finish;
  end
endmodule
