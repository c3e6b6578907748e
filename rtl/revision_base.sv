// Base revision: modulation quality only

package puu_revision;

  localparam bit PDV_ENABLE = 1'b0;

endpackage
