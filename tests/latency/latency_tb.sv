`timescale 1ns/1ps
module latency_tb;

  localparam int PORTS = 8;
  localparam int DELIVERY_LIMIT = 4000;   // core cycles from a frame's end to its last copy

  int bound = 36;

  // CLOCKS
  logic clk = 1'b0;
  logic ref_clk = 1'b0;
  logic tck = 1'b0;

  always #4.2553 clk = ~clk;
  always #10.0 ref_clk = ~ref_clk;
  always #20.0 tck = ~tck;

  // CHIP
  logic        rst_n = 1'b0;
  logic        trst_n = 1'b0;
  logic [15:0] rmii_rxd = '0;
  logic [7:0]  rmii_crs_dv = '0;
  logic [7:0]  rmii_rx_er = '0;
  wire  [15:0] rmii_txd;
  wire  [7:0]  rmii_tx_en;
  wire         tdo;
  wire         spi_miso;
  wire         mdc;
  wire         mdio;

  pktbuf dut (
    .clk, .ref_clk, .tck, .rst_n, .trst_n, .tms(1'b1), .tdi(1'b0), .tdo,
    .rmii_rxd, .rmii_crs_dv, .rmii_rx_er, .rmii_txd, .rmii_tx_en,
    .spi_sck(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0), .spi_miso, .mdc, .mdio, .scan_en(1'b0)
  );

  // RESULTS
  int failures = 0;
  int measured = 0;
  int worst = 0;

  task automatic judge(input bit ok, input string item);
    if (ok) begin
      $display("PASS %s", item);
    end else begin
      $display("FAIL %s", item);
      failures++;
    end
  endtask

  // FRAMES INTO A PORT
  function automatic logic [31:0] fcs(input byte unsigned bytes[$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (bytes[i]) begin
      crc ^= 32'(bytes[i]);
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  task automatic send(input int port, input byte unsigned bytes[$]);
    logic [31:0] crc = fcs(bytes);
    byte unsigned line[$];
    repeat (7) line.push_back(8'h55);
    line.push_back(8'hD5);
    foreach (bytes[i]) line.push_back(bytes[i]);
    for (int k = 0; k < 4; k++) line.push_back(crc[8*k +: 8]);

    // Dibits change 2 ns after the rising edge that samples the previous one.
    foreach (line[i]) begin
      for (int k = 0; k < 4; k++) begin
        @(posedge ref_clk);
        #2;
        rmii_crs_dv[port] = 1'b1;
        rmii_rxd[2*port +: 2] = line[i][2*k +: 2];
      end
    end
    @(posedge ref_clk);
    #2;
    rmii_crs_dv[port] = 1'b0;
    rmii_rxd[2*port +: 2] = 2'b00;
  endtask

  function automatic void station(input int number, output byte unsigned address[6]);
    address = '{8'h02, 8'h00, 8'h5E, 8'h10, 8'h00, 8'(number)};
  endfunction

  function automatic void build(input int source, input int destination, input int length,
                                output byte unsigned bytes[$]);
    byte unsigned address[6];
    bytes.delete();
    if (destination < 0) begin
      repeat (6) bytes.push_back(8'hFF);
    end else begin
      station(destination, address);
      foreach (address[i]) bytes.push_back(address[i]);
    end
    station(source, address);
    foreach (address[i]) bytes.push_back(address[i]);
    bytes.push_back(8'h88);
    bytes.push_back(8'hB5);
    while (bytes.size() < length - 4) bytes.push_back(8'(bytes.size() * 7 + source));
  endfunction

  // CORE EVENTS
  // Cycles are counted in clk edges, from the edge that loads the wheel's write registers with the
  // frame's last word to the edge at which the transmit crossing loads its first word.
  longint    edge_count = 0;
  longint    end_edge = -1;
  logic [8:0] end_cell;
  logic [7:0] expected = '0;
  logic [7:0] arrived = '0;
  logic [63:0] first_word;
  string     frame_name;

  always @(posedge clk) begin
    int cycles;
    edge_count <= edge_count + 1;

    if (dut.u_core.u_wheel.fe_valid && !dut.u_core.u_wheel.fe_nobuf && dut.u_core.u_wheel.bank_wen != 0) begin
      // This edge shows the registers loaded at the edge before it.
      end_edge <= edge_count - 1;
      end_cell <= dut.u_core.u_wheel.bank_addr;
      if (dut.u_core.u_wheel.bank_addr !== dut.u_core.u_wheel.fe_last)
        judge(1'b0, $sformatf("%s: last word written to cell %0d, frame end names cell %0d",
                              frame_name, dut.u_core.u_wheel.bank_addr, dut.u_core.u_wheel.fe_last));
    end

    for (int p = 0; p < PORTS; p++) begin
      if (dut.u_core.tx_load[p] && dut.u_core.tx_word.sof) begin
        if (!expected[p] || arrived[p]) begin
          judge(1'b0, $sformatf("%s: unexpected first word on port %0d", frame_name, p));
        end else if (end_edge < 0) begin
          judge(1'b0, $sformatf("%s: port %0d loaded before the last word was written", frame_name, p));
        end else begin
          cycles = int'(edge_count - end_edge);
          arrived[p] <= 1'b1;
          measured++;
          if (cycles > worst) worst = cycles;
          judge(cycles <= bound && dut.u_core.tx_word.data === first_word,
                $sformatf("%s: port %0d first word %0s after %0d cycles (bound %0d)", frame_name, p,
                          dut.u_core.tx_word.data === first_word ? "loaded" : "WRONG", cycles, bound));
        end
      end
    end
  end

  // ONE FRAME ALONE
  task automatic one_frame(input int source, input int destination, input int length);
    byte unsigned bytes[$];
    int waited;
    build(source, destination, length, bytes);
    frame_name = destination < 0 ? $sformatf("broadcast from %0d, %0d bytes", source, length)
                                 : $sformatf("unicast %0d to %0d, %0d bytes", source, destination, length);
    first_word = '0;
    for (int i = 0; i < 8; i++) first_word[8*i +: 8] = bytes[i];
    expected = destination < 0 ? ~(8'b1 << source) : (8'b1 << destination);
    arrived = '0;
    end_edge = -1;

    send(source, bytes);

    waited = 0;
    while (arrived != expected && waited < DELIVERY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (arrived != expected)
      judge(1'b0, $sformatf("%s: no first word on ports %08b", frame_name, expected & ~arrived));

    // Every port must be idle again, gap included, before the next frame.
    waited = 0;
    while (rmii_tx_en != 0 && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    repeat (60) @(posedge ref_clk);
    expected = '0;
  endtask

  // SEQUENCE
  initial begin
    int length;
    int seed = 1;
    void'($value$plusargs("bound=%d", bound));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    #200;
    trst_n = 1'b1;
    rst_n = 1'b1;
    wait (dut.u_core.ready === 1'b1);
    repeat (20) @(posedge ref_clk);

    // Broadcasts teach the table every station, one a port.
    for (int p = 0; p < PORTS; p++) one_frame(p, -1, 64 + 8 * p);

    // Every pair once, at lengths that move the last word over the banks, with a random start phase.
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        if (p == q) continue;
        length = 64 + ((p * 8 + q) * 5) % 60;
        repeat ($urandom_range(0, 7)) @(posedge ref_clk);
        one_frame(p, q, length);
      end
    end

    // A second round of broadcasts after learning, at other lengths.
    for (int p = PORTS - 1; p >= 0; p--) begin
      repeat ($urandom_range(0, 7)) @(posedge ref_clk);
      one_frame(p, -1, 127 - 9 * p);
    end

    judge(measured == 2 * PORTS * (PORTS - 1) + PORTS * (PORTS - 1),
          $sformatf("%0d first words measured", measured));
    $display("FIGURE latency_cycles_max %0d", worst);
    $display("DONE");
    $finish;
  end

  // WATCHDOG
  initial begin
    #3ms;
    $display("FAIL watchdog at %0t", $realtime);
    $display("DONE");
    $finish;
  end

endmodule
