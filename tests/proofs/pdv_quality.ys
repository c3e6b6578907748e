# PDV unit as a flat netlist for SAT proofs on its combinational logic
read_slang rtl/puu_pkg.sv rtl/revision_final.sv tests/scan/clock_gate_cell.sv rtl/clock_gate.sv rtl/pdv_quality.sv --top pdv_quality
hierarchy -top pdv_quality
proc
flatten
opt_clean
async2sync
