// Tiber-TQM sizing
package tqm_pkg;

  // beam contexts per lane, chosen at the first synthesis
  localparam int CONTEXTS = 4;

endpackage
