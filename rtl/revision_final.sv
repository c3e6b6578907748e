// Final revision: phase-derivative-variance quality selectable per configuration

package puu_revision;

  localparam bit PDV_ENABLE = 1'b1;

endpackage
