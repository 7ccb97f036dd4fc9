// Metal-programmable constant: one tie-high and one tie-low cell side by side
//
// Synthesis keeps this module's boundary (SYNTH_KEEP_MODULES in flow/config.mk), so each
// instance becomes its own TIEHI and TIELO cell and the constant is not folded into the
// logic that reads it. The reader takes one of the two outputs; the other stays open.
// A metal-only release moves the reader's net from one cell to the other.

module pce_tie_pair (
    output wire high,
    output wire low
);

    assign high = 1'b1;
    assign low = 1'b0;

endmodule
