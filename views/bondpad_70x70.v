// Behavioural model of the kit's 70 x 70 um bond pad: metal only, one pin, no logic.
module bondpad_70x70 (
    input wire pad
);
endmodule
