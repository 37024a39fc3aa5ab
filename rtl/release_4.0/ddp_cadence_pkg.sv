// Word cadence of the half-rate derivative: a line's words arrive two cycles apart
package ddp_cadence_pkg;

  localparam int WORD_CYCLES = 2;

endpackage
