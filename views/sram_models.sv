// Simulation models of the four SRAM macros: the kit's behavioural core with a fault layer on its storage.

// FAULT LIST
// A testbench fills the list, and every macro model acts the faults that name its instance.
package sram_fault_pkg;

  typedef enum int {STUCK, TRANSITION, ALIAS, NO_WORD, COUPLING} fault_kind_t;
  typedef enum int {BOTH_PORTS, PORT_A, PORT_B} fault_port_t;

  // The faulty cell is (address, bit_index). For an alias, other_address is the second address that
  // reaches the word. For a coupling, (other_address, other_bit) is the aggressor cell.
  typedef struct {
    string       memory;
    fault_kind_t kind;
    int          address;
    int          bit_index;
    bit          value;
    int          other_address;
    int          other_bit;
    fault_port_t port;
  } fault_t;

  typedef struct {
    logic [63:0] target;
    logic [63:0] other;
  } words_t;

  fault_t      faults[$];
  int unsigned version = 0;

  function automatic void clear_faults();
    faults.delete();
    version++;
  endfunction

  function automatic void add_fault(fault_t fault);
    faults.push_back(fault);
    version++;
  endfunction

  function automatic void stuck_at(string memory, int address, int bit_index, bit value,
                                   fault_port_t port = BOTH_PORTS);
    add_fault('{memory, STUCK, address, bit_index, value, address, bit_index, port});
  endfunction

  // The cell cannot be written from ~value to value.
  function automatic void transition(string memory, int address, int bit_index, bit value);
    add_fault('{memory, TRANSITION, address, bit_index, value, address, bit_index, BOTH_PORTS});
  endfunction

  function automatic void alias_addresses(string memory, int address, int other_address);
    add_fault('{memory, ALIAS, address, 0, 1'b0, other_address, 0, BOTH_PORTS});
  endfunction

  // Writes to the address are lost and reads return every bit at value.
  function automatic void no_word(string memory, int address, bit value);
    add_fault('{memory, NO_WORD, address, 0, value, address, 0, BOTH_PORTS});
  endfunction

  // A rising write of the aggressor cell forces the victim cell to value.
  function automatic void coupling(string memory, int aggressor_address, int aggressor_bit,
                                   int victim_address, int victim_bit, bit value);
    add_fault('{memory, COUPLING, victim_address, victim_bit, value, aggressor_address, aggressor_bit,
                BOTH_PORTS});
  endfunction

  // The instance path holds the memory's name before its macro, as in pktbuf_tb.dut.u_core.u_link.u_macro,
  // and a flattened netlist keeps those dots inside its escaped names.
  function automatic bit names(string path, string memory);
    string key = {memory, ".u_macro"};
    for (int i = 0; i + key.len() <= path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key) return 1;
    return 0;
  endfunction

  // The two words after the fault has acted, from their contents now and at the last falling edge.
  function automatic words_t act(fault_t fault, bit active, words_t now, words_t last);
    words_t next = now;
    if (!active) return next;
    case (fault.kind)
      STUCK:
        next.target[fault.bit_index] = fault.value;
      TRANSITION:
        if (last.target[fault.bit_index] === !fault.value && now.target[fault.bit_index] === fault.value)
          next.target[fault.bit_index] = !fault.value;
      ALIAS:
        if (now.other !== last.other) next.target = now.other;
        else if (now.target !== last.target) next.other = now.target;
      NO_WORD:
        next.target = {64{fault.value}};
      COUPLING:
        if (last.other[fault.other_bit] === 1'b0 && now.other[fault.other_bit] === 1'b1)
          next.target[fault.bit_index] = fault.value;
      default: ;
    endcase
    return next;
  endfunction

  function automatic bit active(fault_t fault, bit port_a, bit port_b);
    return fault.port == BOTH_PORTS || (fault.port == PORT_A && port_a) || (fault.port == PORT_B && port_b);
  endfunction

  // FAULT LAYER
  // Each macro model holds one layer and steps it on its core's storage at every falling clock edge. The layer
  // keeps the faults that name the model's memory, each with its two words as the last step left them.
  class fault_layer #(int WIDTH = 64);
    string       path;
    int unsigned seen_version = 0;
    int          mine[$];
    words_t      last[$];

    function new(string path);
      this.path = path;
    endfunction

    function words_t read_words(ref logic [WIDTH-1:0] storage [0:511], input fault_t fault);
      words_t words;
      words.target = 64'(storage[fault.address]);
      words.other = 64'(storage[fault.other_address]);
      return words;
    endfunction

    function void step(ref logic [WIDTH-1:0] storage [0:511], input bit port_a, input bit port_b);
      if (version != seen_version) begin
        seen_version = version;
        mine.delete();
        last.delete();
        foreach (faults[i])
          if (names(path, faults[i].memory)) begin
            mine.push_back(i);
            last.push_back(read_words(storage, faults[i]));
          end
      end

      foreach (mine[k]) begin
        fault_t fault = faults[mine[k]];
        words_t now = read_words(storage, fault);
        words_t next = act(fault, active(fault, port_a, port_b), now, last[k]);
        if (next.target !== now.target) storage[fault.address] = next.target[WIDTH-1:0];
        if (next.other !== now.other) storage[fault.other_address] = next.other[WIDTH-1:0];
        last[k] = next;
      end
    endfunction
  endclass

endpackage

// SINGLE-PORT CORE
// Faults act on the storage at the falling clock edge, after the writes of the rising edge and before
// the reads of the next one.
module sram_1p_model #(parameter int WIDTH = 64) (
  input              A_CLK,
  input              A_MEN,
  input              A_WEN,
  input              A_REN,
  input  [8:0]       A_ADDR,
  input  [WIDTH-1:0] A_DIN,
  input              A_DLY,
  output [WIDTH-1:0] A_DOUT,
  input  [WIDTH-1:0] A_BM,
  input              A_BIST_CLK,
  input              A_BIST_EN,
  input              A_BIST_MEN,
  input              A_BIST_WEN,
  input              A_BIST_REN,
  input  [8:0]       A_BIST_ADDR,
  input  [WIDTH-1:0] A_BIST_DIN,
  input  [WIDTH-1:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (WIDTH),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK (A_CLK), .A_MEN (A_MEN), .A_WEN (A_WEN), .A_REN (A_REN), .A_ADDR (A_ADDR), .A_DLY (A_DLY),
    .A_DIN (A_DIN), .A_DOUT (A_DOUT), .A_BM (A_BM), .A_BIST_CLK (A_BIST_CLK), .A_BIST_EN (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN), .A_BIST_WEN (A_BIST_WEN), .A_BIST_REN (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR), .A_BIST_DIN (A_BIST_DIN), .A_BIST_BM (A_BIST_BM)
  );

  // FAULT LAYER
  sram_fault_pkg::fault_layer #(WIDTH) layer = new($sformatf("%m"));

  always @(negedge A_CLK) layer.step(i_SRAM_1P_behavioral_bm_bist.memory, A_BIST_EN === 1'b1, 1'b0);

endmodule

// TWO-PORT CORE
module sram_2p_model #(parameter int WIDTH = 16) (
  input              A_CLK,
  input              A_MEN,
  input              A_WEN,
  input              A_REN,
  input  [8:0]       A_ADDR,
  input  [WIDTH-1:0] A_DIN,
  input              A_DLY,
  output [WIDTH-1:0] A_DOUT,
  input  [WIDTH-1:0] A_BM,
  input              A_BIST_CLK,
  input              A_BIST_EN,
  input              A_BIST_MEN,
  input              A_BIST_WEN,
  input              A_BIST_REN,
  input  [8:0]       A_BIST_ADDR,
  input  [WIDTH-1:0] A_BIST_DIN,
  input  [WIDTH-1:0] A_BIST_BM,
  input              B_CLK,
  input              B_MEN,
  input              B_WEN,
  input              B_REN,
  input  [8:0]       B_ADDR,
  input  [WIDTH-1:0] B_DIN,
  input              B_DLY,
  output [WIDTH-1:0] B_DOUT,
  input  [WIDTH-1:0] B_BM,
  input              B_BIST_CLK,
  input              B_BIST_EN,
  input              B_BIST_MEN,
  input              B_BIST_WEN,
  input              B_BIST_REN,
  input  [8:0]       B_BIST_ADDR,
  input  [WIDTH-1:0] B_BIST_DIN,
  input  [WIDTH-1:0] B_BIST_BM
);

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (WIDTH),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK (A_CLK), .A_MEN (A_MEN), .A_WEN (A_WEN), .A_REN (A_REN), .A_ADDR (A_ADDR), .A_DLY (A_DLY),
    .A_DIN (A_DIN), .A_DOUT (A_DOUT), .A_BM (A_BM), .A_BIST_CLK (A_BIST_CLK), .A_BIST_EN (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN), .A_BIST_WEN (A_BIST_WEN), .A_BIST_REN (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR), .A_BIST_DIN (A_BIST_DIN), .A_BIST_BM (A_BIST_BM),
    .B_CLK (B_CLK), .B_MEN (B_MEN), .B_WEN (B_WEN), .B_REN (B_REN), .B_ADDR (B_ADDR), .B_DLY (B_DLY),
    .B_DIN (B_DIN), .B_DOUT (B_DOUT), .B_BM (B_BM), .B_BIST_CLK (B_BIST_CLK), .B_BIST_EN (B_BIST_EN),
    .B_BIST_MEN (B_BIST_MEN), .B_BIST_WEN (B_BIST_WEN), .B_BIST_REN (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR), .B_BIST_DIN (B_BIST_DIN), .B_BIST_BM (B_BIST_BM)
  );

  // FAULT LAYER
  sram_fault_pkg::fault_layer #(WIDTH) layer = new($sformatf("%m"));

  always @(negedge A_CLK) layer.step(i_SRAM_2P_behavioral_bm_bist.mem_arr, A_BIST_EN === 1'b1, B_BIST_EN === 1'b1);

endmodule

// MACROS
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);
  sram_1p_model #(.WIDTH (64)) u_model (.*);
endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);
  sram_1p_model #(.WIDTH (32)) u_model (.*);
endmodule

module RM_IHPSG13_2P_512x16_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [15:0] A_DIN,
  input         A_DLY,
  output [15:0] A_DOUT,
  input  [15:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [15:0] B_DIN,
  input         B_DLY,
  output [15:0] B_DOUT,
  input  [15:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [15:0] B_BIST_DIN,
  input  [15:0] B_BIST_BM
);
  sram_2p_model #(.WIDTH (16)) u_model (.*);
endmodule

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);
  sram_2p_model #(.WIDTH (32)) u_model (.*);
endmodule
