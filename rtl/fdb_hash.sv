// Index hashes of the two address-table ways.
module fdb_hash (
  input  logic [47:0] mac,
  output logic [8:0]  h0,
  output logic [8:0]  h1
);

  assign h0 = mac[8:0] ^ mac[17:9] ^ mac[26:18] ^ mac[35:27] ^ mac[44:36] ^ {6'b0, mac[47:45]};
  // Way 1 rotates slice k by k places, so bits that meet in h0 part in h1.
  assign h1 = mac[8:0]
            ^ {mac[16:9], mac[17]}
            ^ {mac[24:18], mac[26:25]}
            ^ {mac[32:27], mac[35:33]}
            ^ {mac[40:36], mac[44:41]}
            ^ {1'b0, mac[47:45], 5'b0};

endmodule
