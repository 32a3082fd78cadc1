// Header parser that issues address lookups and learns and sends one request per frame end.
module ingress_parser
  import pktbuf_pkg::*;
#(
  parameter  int NUM_CLASSES = 4,
  localparam int CLASS_BITS  = (NUM_CLASSES > 1) ? $clog2(NUM_CLASSES) : 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [7:0]            port_rst,

  input  logic                  wr_valid,
  input  logic [2:0]            wr_port,
  input  logic [7:0]            wr_index,
  input  logic [63:0]           wr_data,

  input  logic                  fe_valid,
  input  logic [2:0]            fe_port,
  input  logic [8:0]            fe_first,
  input  logic [8:0]            fe_last,
  input  logic [10:0]           fe_len,
  input  logic                  fe_good,
  input  logic                  fe_err,
  input  logic                  fe_nobuf,

  input  logic [2:0]            pcp_map [8],
  input  logic [2:0]            port_pcp [8],

  output logic                  lk_valid,
  output logic [2:0]            lk_port,
  output logic [47:0]           lk_mac,
  input  logic                  lk_ready,
  input  logic                  lkr_valid,
  input  logic [2:0]            lkr_port,
  input  logic                  lkr_hit,
  input  logic [2:0]            lkr_dest,

  output logic                  ln_valid,
  output logic [2:0]            ln_port,
  output logic [47:0]           ln_mac,
  input  logic                  ln_ready,

  output logic                  fr_valid,
  input  logic                  fr_ready,
  output logic [2:0]            fr_port,
  output logic [8:0]            fr_first,
  output logic [8:0]            fr_last,
  output logic [10:0]           fr_len,
  output logic                  fr_good,
  output logic                  fr_err,
  output logic                  fr_nobuf,
  output logic [7:0]            fr_dest,
  output logic [CLASS_BITS-1:0] fr_class
);

  localparam int LK_DEPTH = 2;
  localparam int FE_DEPTH = 8;

  // HEADER FIELDS
  logic        word0;
  logic        word1;
  logic [47:0] da;
  logic        vlan_tag;

  assign word0  = wr_valid & (wr_index == 8'd0);
  assign word1  = wr_valid & (wr_index == 8'd1);
  assign da     = {wr_data[7:0], wr_data[15:8], wr_data[23:16], wr_data[31:24], wr_data[39:32], wr_data[47:40]};
  assign vlan_tag = (wr_data[39:32] == 8'h81) & (wr_data[47:40] == 8'h00);

  // Class of a mapped PCP, values past the last class read as the last class
  function automatic logic [CLASS_BITS-1:0] class_of(logic [2:0] mapped);
    return (32'(mapped) >= NUM_CLASSES) ? CLASS_BITS'(NUM_CLASSES - 1) : mapped[CLASS_BITS-1:0];
  endfunction

  // LOOKUP QUEUE
  logic [2:0]  lkq_port [LK_DEPTH];
  logic [47:0] lkq_mac  [LK_DEPTH];
  logic        lkq_head;
  logic        lkq_tail;
  logic [1:0]  lkq_count;
  logic        lkq_push;
  logic        lkq_pop;

  assign lkq_push = word0 & (lkq_count != 2'(LK_DEPTH));
  assign lkq_pop  = lk_valid & lk_ready;
  assign lk_valid = lkq_count != 2'd0;
  assign lk_port  = lkq_port[lkq_head];
  assign lk_mac   = lkq_mac[lkq_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lkq_head  <= '0;
      lkq_tail  <= '0;
      lkq_count <= '0;
      for (int i = 0; i < LK_DEPTH; i++) begin
        lkq_port[i] <= '0;
        lkq_mac[i]  <= '0;
      end
    end else begin
      if (lkq_push) begin
        lkq_port[lkq_tail] <= wr_port;
        lkq_mac[lkq_tail]  <= da;
        lkq_tail           <= ~lkq_tail;
      end
      if (lkq_pop) begin
        lkq_head <= ~lkq_head;
      end
      lkq_count <= lkq_count + 2'(lkq_push) - 2'(lkq_pop);
    end
  end

  // PER-PORT STATE
  // Held from the first words of a frame to its end, where the frame's record takes a copy.
  logic [47:0]           sa          [8];
  logic [CLASS_BITS-1:0] frame_class [8];
  logic [2:0]            lk_dest     [8];
  logic [1:0]            lk_pending  [8];  // lookups without a response
  logic [7:0]            da_group;
  logic [7:0]            sa_group;
  logic [7:0]            looked;           // a lookup was queued for the frame
  logic [7:0]            lk_hit;
  logic                  deliver;
  logic [2:0]            deliver_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      da_group <= '0;
      sa_group <= '0;
      looked   <= '0;
      lk_hit   <= '0;
      for (int p = 0; p < 8; p++) begin
        sa[p]          <= '0;
        frame_class[p] <= '0;
        lk_dest[p]     <= '0;
        lk_pending[p]  <= '0;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        lk_pending[p] <= lk_pending[p] + 2'((lkq_push & (wr_port == 3'(p))))
                                       - 2'((lkr_valid & (lkr_port == 3'(p))));
      end
      if (lkr_valid & ~deliver) begin
        lk_hit[lkr_port]  <= lkr_hit;
        lk_dest[lkr_port] <= lkr_dest;
      end
      if (word0) begin
        sa[wr_port][47:32]   <= {wr_data[55:48], wr_data[63:56]};
        da_group[wr_port]    <= wr_data[0];
        sa_group[wr_port]    <= wr_data[48];
        frame_class[wr_port] <= class_of(pcp_map[port_pcp[wr_port]]);
        looked[wr_port]      <= lkq_push;
      end
      if (word1) begin
        sa[wr_port][31:0] <= {wr_data[7:0], wr_data[15:8], wr_data[23:16], wr_data[31:24]};
        if (vlan_tag) begin
          frame_class[wr_port] <= class_of(pcp_map[wr_data[55:53]]);
        end
      end
    end
  end

  // FRAME-END QUEUE
  // One frame per port fits, and a port cannot end frames faster than the queue manager
  // takes them, so the queue is never full when a frame ends.
  typedef struct packed {
    logic [2:0]            port;
    logic [8:0]            first;
    logic [8:0]            last;
    logic [10:0]           len;
    logic                  good;
    logic                  err;
    logic                  nobuf;
    logic [CLASS_BITS-1:0] klass;
    logic                  group;
    logic                  looked;
    logic                  waiting;   // the frame's lookup has not answered yet
    logic                  hit;
    logic [2:0]            dest;
  } frame_end_t;

  frame_end_t feq [FE_DEPTH];
  logic [2:0] feq_head;
  logic [2:0] feq_tail;
  logic [3:0] feq_count;
  logic       feq_pop;
  frame_end_t head;
  logic       out_free;
  logic       answer_now;
  logic [1:0] pending_after;

  assign head     = feq[feq_head];
  assign out_free = ~fr_valid | fr_ready;
  assign feq_pop  = (feq_count != 4'd0) & ~head.waiting & out_free;

  // A response goes to the oldest record of its port still waiting, else to the port's
  // registers for the frame still being received.
  always_comb begin
    deliver       = 1'b0;
    deliver_index = '0;
    for (int k = FE_DEPTH - 1; k >= 0; k--) begin
      if (4'(k) < feq_count && feq[feq_head + 3'(k)].waiting && feq[feq_head + 3'(k)].port == lkr_port) begin
        deliver       = lkr_valid;
        deliver_index = feq_head + 3'(k);
      end
    end
  end

  // A frame of one word ends in the cycle its first word is written, so the record takes
  // that word's fields directly.
  logic                  first_now;
  logic [CLASS_BITS-1:0] end_class;
  logic                  end_group;
  logic                  end_looked;

  assign first_now     = word0 & (wr_port == fe_port);
  assign end_class     = first_now ? class_of(pcp_map[port_pcp[fe_port]]) : frame_class[fe_port];
  assign end_group     = first_now ? wr_data[0] : da_group[fe_port];
  assign end_looked    = first_now ? lkq_push : looked[fe_port];
  assign answer_now    = lkr_valid & (lkr_port == fe_port) & ~deliver;
  assign pending_after = lk_pending[fe_port] + 2'((lkq_push & (wr_port == fe_port))) - 2'(answer_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feq_head  <= '0;
      feq_tail  <= '0;
      feq_count <= '0;
      for (int i = 0; i < FE_DEPTH; i++) begin
        feq[i] <= '0;
      end
    end else begin
      // A port reset turns every waiting frame of the port into a drop.
      for (int i = 0; i < FE_DEPTH; i++) begin
        if (port_rst[feq[i].port]) begin
          feq[i].nobuf <= 1'b1;
        end
      end
      if (deliver) begin
        feq[deliver_index].waiting <= 1'b0;
        feq[deliver_index].hit     <= lkr_hit;
        feq[deliver_index].dest    <= lkr_dest;
      end
      if (fe_valid) begin
        feq[feq_tail] <= '{port:    fe_port,
                           first:   fe_first,
                           last:    fe_last,
                           len:     fe_len,
                           good:    fe_good,
                           err:     fe_err,
                           nobuf:   fe_nobuf | port_rst[fe_port],
                           klass:   end_class,
                           group:   end_group,
                           looked:  end_looked,
                           waiting: pending_after != 2'd0,
                           hit:     answer_now ? lkr_hit : lk_hit[fe_port],
                           dest:    answer_now ? lkr_dest : lk_dest[fe_port]};
        feq_tail <= feq_tail + 3'd1;
      end
      if (feq_pop) begin
        feq_head <= feq_head + 3'd1;
      end
      feq_count <= feq_count + 4'(fe_valid) - 4'(feq_pop);
    end
  end

  // REQUEST
  logic [7:0] head_hot;
  logic [7:0] dest_all;

  assign head_hot = 8'b1 << head.port;
  assign dest_all = (head.looked & ~head.group & head.hit) ? (8'b1 << head.dest) : 8'hff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fr_valid <= 1'b0;
      fr_port  <= '0;
      fr_first <= '0;
      fr_last  <= '0;
      fr_len   <= '0;
      fr_good  <= 1'b0;
      fr_err   <= 1'b0;
      fr_nobuf <= 1'b0;
      fr_dest  <= '0;
      fr_class <= '0;
    end else if (feq_pop) begin
      fr_valid <= 1'b1;
      fr_port  <= head.port;
      fr_first <= head.first;
      fr_last  <= head.last;
      fr_len   <= head.len;
      fr_good  <= head.good;
      fr_err   <= head.err;
      fr_nobuf <= head.nobuf | port_rst[head.port];
      fr_dest  <= dest_all & ~head_hot;
      fr_class <= head.klass;
    end else if (fr_ready) begin
      fr_valid <= 1'b0;
    end else if (port_rst[fr_port]) begin
      fr_nobuf <= 1'b1;
    end
  end

  // LEARNS
  // Decided at the frame end. The source address stays in the port's register until the
  // next frame of the port overwrites it, so a learn still waiting then is dropped.
  logic [7:0] learn_pend;
  logic [7:0] learn_set;
  logic [7:0] learn_take;
  logic [2:0] learn_pick;
  logic       learn_any;
  logic       learn_load;

  assign learn_set = (fe_valid & fe_good & ~fe_nobuf & ~sa_group[fe_port]) ? (8'b1 << fe_port) : 8'b0;

  always_comb begin
    learn_pick = '0;
    learn_any  = 1'b0;
    for (int p = 7; p >= 0; p--) begin
      if (learn_pend[p]) begin
        learn_pick = 3'(p);
        learn_any  = 1'b1;
      end
    end
  end

  assign learn_load = learn_any & (~ln_valid | ln_ready);
  assign learn_take = learn_load ? (8'b1 << learn_pick) : 8'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      learn_pend <= '0;
    end else begin
      learn_pend <= ((learn_pend & ~learn_take) | learn_set) & ~port_rst & ~(word0 ? (8'b1 << wr_port) : 8'b0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ln_valid <= 1'b0;
      ln_port  <= '0;
      ln_mac   <= '0;
    end else if (learn_load) begin
      ln_valid <= 1'b1;
      ln_port  <= learn_pick;
      ln_mac   <= sa[learn_pick];
    end else if (ln_ready) begin
      ln_valid <= 1'b0;
    end
  end

endmodule
