# ============================================================================
# mutant_access_valid.sby
# Lane miter of the original and a mutated register file
# ============================================================================

[tasks]
prove
cover
ports

[options]
prove: mode prove
prove: depth 20
cover: mode cover
cover: depth 56
ports: mode bmc
ports: depth 48
multiclock on

[engines]
smtbmc yices

# The ports task leaves out the invariants, so that its counterexample shows
# the first difference at a lane port.
[script]
~ports: read_slang --threads 1 -C mutant_library.f original/common/jtx_sync.sv original/lane/jtx_lane_regs.sv original/lane/jtx_lane_crossing.sv original/lane/jtx_lane.sv mutant_access_valid_datapath.sv mutant_access_valid_miter.sv --top mutant_access_valid_config
ports: read_slang --threads 1 -C mutant_library.f original/common/jtx_sync.sv original/lane/jtx_lane_regs.sv original/lane/jtx_lane_crossing.sv original/lane/jtx_lane.sv mutant_access_valid_datapath.sv mutant_access_valid_miter.sv --top mutant_access_valid_config -G INVARIANTS=0
read -formal mutant_access_valid_clock.v
prep -flatten -top mutant_access_valid_clock
setundef -undriven -anyseq

# lclk toggles in every solver step. That needs a global-clock register,
# which read_slang cannot build, so this top is read by the Yosys frontend.
# The miter's other inputs stay open here and setundef makes them free in
# every step.
[file mutant_access_valid_clock.v]
module mutant_access_valid_clock;
  reg lclk;
  always @($global_clock) lclk <= !lclk;
  mutant_access_valid_miter u_miter (.lclk(lclk));
endmodule

[file mutant_library.f]
--library mutant mutant/common/jtx_sync.sv mutant/lane/jtx_lane_regs.sv mutant/lane/jtx_lane_crossing.sv mutant/lane/jtx_lane.sv

[files]
original/common/jtx_sync.sv original/common/jtx_sync.sv
original/lane/jtx_lane_regs.sv original/lane/jtx_lane_regs.sv
original/lane/jtx_lane_crossing.sv original/lane/jtx_lane_crossing.sv
original/lane/jtx_lane.sv original/lane/jtx_lane.sv
mutant/common/jtx_sync.sv mutant/common/jtx_sync.sv
mutant/lane/jtx_lane_regs.sv mutant/lane/jtx_lane_regs.sv
mutant/lane/jtx_lane_crossing.sv mutant/lane/jtx_lane_crossing.sv
mutant/lane/jtx_lane.sv mutant/lane/jtx_lane.sv
mutant_access_valid_datapath.sv mutant_access_valid_datapath.sv
mutant_access_valid_miter.sv mutant_access_valid_miter.sv
