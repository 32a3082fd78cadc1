// Transmit fetch: walks each port's frame through its cells and releases the copy.
module tx_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  port_rst,

  // dequeue from the queue manager
  input  logic [7:0]  pick_grant,
  input  logic        dq_valid,
  input  logic [2:0]  dq_port,
  input  logic [8:0]  dq_desc,
  input  logic [10:0] dq_len,
  output logic [7:0]  tx_idle,

  // release to the queue manager
  output logic        rl_valid,
  output logic [8:0]  rl_desc,
  input  logic        rl_ready,

  // transmit reads by the wheel
  output logic [7:0]  tr_valid,
  output logic [8:0]  tr_cell [8],
  output logic [2:0]  tr_bank [8],
  output logic [7:0]  tr_sof,
  output logic [7:0]  tr_eof,
  output logic [2:0]  tr_nbytes_m1 [8],
  input  logic [7:0]  tr_ack,

  // cell links, read only
  output logic        link_b_men,
  output logic        link_b_ren,
  output logic [8:0]  link_b_addr,
  input  logic [15:0] link_b_dout
);

  // PORT STATE
  logic [7:0]  expect_q;     // dequeue granted, response not yet here
  logic [7:0]  active_q;
  logic [7:0]  release_q;    // copy waits for the release pipeline
  logic [7:0]  link_req_q;
  logic [7:0]  link_wait_q;
  logic [7:0]  sof_q;
  logic [8:0]  desc_q [8];
  logic [8:0]  cell_q [8];
  logic [8:0]  next_q [8];   // link of the current cell
  logic [2:0]  bank_q [8];
  logic [10:0] last_q [8];   // bytes left to send, this word included, minus one

  // LINK READ ISSUE
  logic [7:0] link_pick;
  logic [2:0] link_port;
  logic       link_any;

  always_comb begin
    link_any = 1'b0;
    link_port = 3'd0;
    link_pick = 8'd0;
    for (int p = 7; p >= 0; p--) begin
      if (link_req_q[p] & ~port_rst[p]) begin
        link_any = 1'b1;
        link_port = 3'(p);
      end
    end
    if (link_any) begin
      link_pick[link_port] = 1'b1;
    end
  end

  // LINK READ PIPELINE
  // The address register is loaded at edge E0; the wrapper shows the word in
  // the cycle after E0+2, so two stages track the port behind the address.
  logic       link_v1_q;
  logic       link_v2_q;
  logic [2:0] link_p1_q;
  logic [2:0] link_p2_q;
  logic [2:0] link_p0_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_b_men <= 1'b0;
      link_b_ren <= 1'b0;
      link_b_addr <= 9'd0;
      link_p0_q <= 3'd0;
      link_v1_q <= 1'b0;
      link_p1_q <= 3'd0;
      link_v2_q <= 1'b0;
      link_p2_q <= 3'd0;
    end else begin
      link_b_men <= link_any;
      link_b_ren <= link_any;
      if (link_any) begin
        link_b_addr <= cell_q[link_port];
        link_p0_q <= link_port;
      end
      link_v1_q <= link_b_ren;
      link_p1_q <= link_p0_q;
      link_v2_q <= link_v1_q;
      link_p2_q <= link_p1_q;
    end
  end

  logic [8:0] link_next;
  logic [6:0] link_unused;
  logic [7:0] link_back;

  assign link_next = link_b_dout[8:0];
  assign link_unused = link_b_dout[15:9];

  always_comb begin
    link_back = 8'd0;
    if (link_v2_q) begin
      link_back[link_p2_q] = 1'b1;
    end
  end

  // RELEASE SELECT
  logic [2:0] release_port;
  logic [7:0] release_done;

  always_comb begin
    release_port = 3'd0;
    for (int p = 7; p >= 0; p--) begin
      if (release_q[p]) begin
        release_port = 3'(p);
      end
    end
    release_done = 8'd0;
    if (rl_valid & rl_ready) begin
      release_done[release_port] = 1'b1;
    end
  end

  assign rl_valid = |release_q;
  assign rl_desc = desc_q[release_port];

  // The stored FCS is not sent, so a frame of dq_len bytes ends at byte
  // dq_len-5, counting from 0.
  logic [10:0] start_last;

  assign start_last = dq_len - 11'd5;

  // PER PORT
  for (genvar p = 0; p < 8; p++) begin : g_port
    logic        dq_here;
    logic        ack;
    logic        back;
    logic        cell_end;
    logic        word_last;
    logic [10:0] ack_last;

    assign dq_here = dq_valid & (dq_port == 3'(p));
    assign ack = tr_ack[p] & tr_valid[p];
    assign back = link_back[p] & link_wait_q[p] & ~port_rst[p];
    assign cell_end = bank_q[p] == 3'd7;
    assign word_last = last_q[p][10:3] == 8'd0;
    assign ack_last = last_q[p] - 11'd8;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        expect_q[p] <= 1'b0;
        active_q[p] <= 1'b0;
        release_q[p] <= 1'b0;
        link_req_q[p] <= 1'b0;
        link_wait_q[p] <= 1'b0;
        sof_q[p] <= 1'b0;
        desc_q[p] <= 9'd0;
        cell_q[p] <= 9'd0;
        next_q[p] <= 9'd0;
        bank_q[p] <= 3'd0;
        last_q[p] <= 11'd0;
      end else begin
        // grant, response and release
        if (pick_grant[p]) begin
          expect_q[p] <= 1'b1;
        end else if (dq_here) begin
          expect_q[p] <= 1'b0;
        end
        if (release_done[p]) begin
          release_q[p] <= 1'b0;
        end

        if (port_rst[p]) begin
          // Port reset: the copy in hand or still arriving goes to release.
          active_q[p] <= 1'b0;
          link_req_q[p] <= 1'b0;
          link_wait_q[p] <= 1'b0;
          sof_q[p] <= 1'b0;
          bank_q[p] <= 3'd0;
          if (dq_here) begin
            desc_q[p] <= dq_desc;
            release_q[p] <= 1'b1;
          end else if (active_q[p]) begin
            release_q[p] <= 1'b1;
          end
        end else if (dq_here) begin
          // frame start
          active_q[p] <= 1'b1;
          link_req_q[p] <= |start_last[10:6];
          link_wait_q[p] <= 1'b0;
          desc_q[p] <= dq_desc;
          cell_q[p] <= dq_desc;
          bank_q[p] <= 3'd0;
          sof_q[p] <= 1'b1;
          last_q[p] <= start_last;
        end else begin
          // link issue and return
          if (link_pick[p]) begin
            link_req_q[p] <= 1'b0;
            link_wait_q[p] <= 1'b1;
          end
          if (back) begin
            link_wait_q[p] <= 1'b0;
            next_q[p] <= link_next;
          end

          // word read by the wheel
          // A link read waits at most seven cycles behind other ports and takes
          // three, while a cell lasts seven transmit slots of 16 cycles, so the
          // next cell is always known when the current one ends.
          if (ack & word_last) begin
            active_q[p] <= 1'b0;
            release_q[p] <= 1'b1;
            sof_q[p] <= 1'b0;
          end else if (ack) begin
            sof_q[p] <= 1'b0;
            bank_q[p] <= bank_q[p] + 3'd1;
            last_q[p] <= ack_last;
            if (cell_end) begin
              cell_q[p] <= next_q[p];
              link_req_q[p] <= |ack_last[10:6];
            end
          end
        end
      end
    end

    assign tr_valid[p] = active_q[p] & ~port_rst[p];
    assign tr_cell[p] = cell_q[p];
    assign tr_bank[p] = bank_q[p];
    assign tr_sof[p] = sof_q[p];
    assign tr_eof[p] = word_last;
    assign tr_nbytes_m1[p] = word_last ? last_q[p][2:0] : 3'd7;
    assign tx_idle[p] = ~expect_q[p] & ~active_q[p] & ~release_q[p];
  end

endmodule
