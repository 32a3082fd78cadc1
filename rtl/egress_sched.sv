// Class picker of one egress port: strict priority, then weighted round robin.
module egress_sched #(
  parameter  int NUM_CLASSES = 4,
  localparam int CLASS_BITS = (NUM_CLASSES > 1) ? $clog2(NUM_CLASSES) : 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst,
  input  logic [7:0]            strict_mask,
  input  logic [3:0]            weight [8],
  input  logic [NUM_CLASSES-1:0] q_nonempty,   // from the queue manager
  input  logic                  tx_idle,       // the port takes a new frame
  output logic                  pick_valid,
  output logic [CLASS_BITS-1:0] pick_class,
  input  logic                  pick_grant     // dequeue accepted this cycle
);

  // STATE
  logic [3:0]            credit [NUM_CLASSES];
  logic [CLASS_BITS-1:0] pointer;
  logic                  pick_q;
  logic [CLASS_BITS-1:0] class_q;
  logic                  wrr_q;        // the pick was made by round robin
  logic                  reload_q;     // and reloads every credit

  // CANDIDATES
  logic [NUM_CLASSES-1:0] strict;
  logic [NUM_CLASSES-1:0] wrr_ready;
  logic [NUM_CLASSES-1:0] wrr_credit;

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      strict[c] = strict_mask[c];
      wrr_ready[c] = q_nonempty[c] & ~strict_mask[c];
      wrr_credit[c] = wrr_ready[c] & (credit[c] != 4'd0);
    end
  end

  // STRICT PICK
  logic                  strict_any;
  logic [CLASS_BITS-1:0] strict_pick;

  always_comb begin
    strict_any = 1'b0;
    strict_pick = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (q_nonempty[c] & strict[c]) begin
        strict_any = 1'b1;
        strict_pick = CLASS_BITS'(c);
      end
    end
  end

  // ROUND ROBIN PICK
  logic                   wrr_any;
  logic                   wrr_reload;
  logic [NUM_CLASSES-1:0] wrr_scan;
  logic [CLASS_BITS-1:0]  wrr_pick;
  logic                   wrr_found;
  logic [CLASS_BITS:0]    wrr_index;

  always_comb begin
    wrr_any = |wrr_ready;
    wrr_reload = ~|wrr_credit;
    wrr_scan = wrr_reload ? wrr_ready : wrr_credit;
    wrr_pick = '0;
    wrr_found = 1'b0;
    wrr_index = '0;
    for (int i = 0; i < NUM_CLASSES; i++) begin
      wrr_index = {1'b0, pointer} + (CLASS_BITS + 1)'(i);
      if (wrr_index >= (CLASS_BITS + 1)'(NUM_CLASSES)) begin
        wrr_index = wrr_index - (CLASS_BITS + 1)'(NUM_CLASSES);
      end
      if (!wrr_found && wrr_scan[wrr_index[CLASS_BITS-1:0]]) begin
        wrr_found = 1'b1;
        wrr_pick = wrr_index[CLASS_BITS-1:0];
      end
    end
  end

  // PICK REGISTER
  // The pick is made again in every cycle that it waits for the grant, so it
  // always reflects the latest queue state. The credits change only on a grant.
  logic pick_next;

  assign pick_next = tx_idle & ~pick_grant & (strict_any | wrr_any);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_q <= 1'b0;
      class_q <= '0;
      wrr_q <= 1'b0;
      reload_q <= 1'b0;
    end else if (port_rst) begin
      pick_q <= 1'b0;
      class_q <= '0;
      wrr_q <= 1'b0;
      reload_q <= 1'b0;
    end else begin
      pick_q <= pick_next;
      class_q <= strict_any ? strict_pick : wrr_pick;
      wrr_q <= ~strict_any;
      reload_q <= ~strict_any & wrr_reload;
    end
  end

  assign pick_valid = pick_q & ~port_rst;
  assign pick_class = class_q;

  // CREDITS AND POINTER
  logic [3:0] weight_eff [NUM_CLASSES];
  logic [3:0] credit_base;
  logic [3:0] credit_left;

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      weight_eff[c] = (weight[c] == 4'd0) ? 4'd1 : weight[c];
    end
    credit_base = reload_q ? weight_eff[class_q] : credit[class_q];
    credit_left = credit_base - 4'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        credit[c] <= 4'd0;
      end
      pointer <= '0;
    end else if (port_rst) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        credit[c] <= 4'd0;
      end
      pointer <= '0;
    end else if (pick_q & pick_grant & wrr_q) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (CLASS_BITS'(c) == class_q) begin
          credit[c] <= credit_left;
        end else if (reload_q) begin
          credit[c] <= weight_eff[c];
        end
      end
      if (credit_left != 4'd0) begin
        pointer <= class_q;
      end else if (int'(class_q) == NUM_CLASSES - 1) begin
        pointer <= '0;
      end else begin
        pointer <= class_q + CLASS_BITS'(1);
      end
    end
  end

endmodule
