# ============================================================================
# mutant_read_wait.sby
# Top miter of the original and a mutated sample memory
# ============================================================================

[tasks]
prove
cover
ports

[options]
prove: mode prove
prove: depth 3
cover: mode cover
cover: depth 36
ports: mode bmc
ports: depth 36
multiclock on

[engines]
smtbmc --nopresat yices

# The ports task leaves out the invariants, so that its counterexample shows
# the first difference at a top port. It also runs the miter's shorter
# search, which makes the covers slower, so the cover task keeps both clocks
# free.
[script]
prove: read_slang --threads 1 -C mutant_library.f original/common/jtx_sync.sv original/common/jtx_clock_gate.sv original/common/jtx_sram_256x64.sv original/top/jtx_apb.sv original/top/jtx_playback.sv original/top/jtx_sample_memory.sv original/top/jtx_crossbar.sv original/top/deodar_jtx.sv mutant_read_wait_context.sv mutant_read_wait_miter.sv --top mutant_read_wait_config
cover: read_slang --threads 1 -C mutant_library.f original/common/jtx_sync.sv original/common/jtx_clock_gate.sv original/common/jtx_sram_256x64.sv original/top/jtx_apb.sv original/top/jtx_playback.sv original/top/jtx_sample_memory.sv original/top/jtx_crossbar.sv original/top/deodar_jtx.sv mutant_read_wait_context.sv mutant_read_wait_miter.sv --top mutant_read_wait_config
ports: read_slang --threads 1 -C mutant_library.f original/common/jtx_sync.sv original/common/jtx_clock_gate.sv original/common/jtx_sram_256x64.sv original/top/jtx_apb.sv original/top/jtx_playback.sv original/top/jtx_sample_memory.sv original/top/jtx_crossbar.sv original/top/deodar_jtx.sv mutant_read_wait_context.sv mutant_read_wait_miter.sv --top mutant_read_wait_config -G INVARIANTS=0 -G SEARCH=1
read -formal mutant_read_wait_clock.v
prep -flatten -top mutant_read_wait_clock
setundef -undriven -anyseq

# dclk toggles in every solver step and starts low, so that the clock gates'
# latches take their enables in the first step. pclk and every other input
# of the miter stay open here and setundef makes them free in every step.
[file mutant_read_wait_clock.v]
module mutant_read_wait_clock;
  reg dclk = 1'b0;
  reg power_up = 1'b1;
  always @($global_clock) begin
    dclk <= !dclk;
    power_up <= 1'b0;
  end
  mutant_read_wait_miter u_miter (.dclk(dclk), .power_up(power_up));
endmodule

[file mutant_library.f]
--library mutant mutant/common/jtx_sync.sv mutant/common/jtx_clock_gate.sv mutant/common/jtx_sram_256x64.sv mutant/top/jtx_apb.sv mutant/top/jtx_playback.sv mutant/top/jtx_sample_memory.sv mutant/top/jtx_crossbar.sv mutant/top/deodar_jtx.sv

[files]
original/common/jtx_sync.sv original/common/jtx_sync.sv
original/common/jtx_clock_gate.sv original/common/jtx_clock_gate.sv
original/common/jtx_sram_256x64.sv original/common/jtx_sram_256x64.sv
original/top/jtx_apb.sv original/top/jtx_apb.sv
original/top/jtx_playback.sv original/top/jtx_playback.sv
original/top/jtx_sample_memory.sv original/top/jtx_sample_memory.sv
original/top/jtx_crossbar.sv original/top/jtx_crossbar.sv
original/top/deodar_jtx.sv original/top/deodar_jtx.sv
mutant/common/jtx_sync.sv mutant/common/jtx_sync.sv
mutant/common/jtx_clock_gate.sv mutant/common/jtx_clock_gate.sv
mutant/common/jtx_sram_256x64.sv mutant/common/jtx_sram_256x64.sv
mutant/top/jtx_apb.sv mutant/top/jtx_apb.sv
mutant/top/jtx_playback.sv mutant/top/jtx_playback.sv
mutant/top/jtx_sample_memory.sv mutant/top/jtx_sample_memory.sv
mutant/top/jtx_crossbar.sv mutant/top/jtx_crossbar.sv
mutant/top/deodar_jtx.sv mutant/top/deodar_jtx.sv
mutant_read_wait_context.sv mutant_read_wait_context.sv
mutant_read_wait_miter.sv mutant_read_wait_miter.sv
