`verilator_config
// ---------------------------------------------------------------------------
// coverage.vlt  Benches and models left out of line coverage
// ---------------------------------------------------------------------------

coverage_off -file "*tests/*"
coverage_off -file "*sim/*"
