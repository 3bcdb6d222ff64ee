# The bench of revision A0 at a clk_core period of 8.0 ns
#
# The design file is a copy of design.json with the first clock at 8.0 ns, made by
# make test-bench-8ns under build/bench8/; the sign-off passes +period_ns from it to every run.
# Only the function groups are run with this configuration.
include = "signoff/harq_combiner.limits.toml"
design = "build/bench8/design.json"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/sram_model.sv"]
