`verilator_config
// The revision package would stand as a second top scope in the SAIF, which read_saif refuses
tracing_off -file "*/revision_*.sv"
