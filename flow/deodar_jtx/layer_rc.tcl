# ============================================================================
# layer_rc.tcl
# Wire parasitics for the top's placement and tree estimates
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/layer_rc.tcl

# The top's lane trunks run on M5 to M7 at the default rule, 14% longer than
# their Steiner trees and in a crowded band. On T29's extraction they carried
# 0.96 times the M5 estimate's resistance and 1.31 times its capacitance per
# um of Steiner length, and the estimate read each branch gate to lane pin
# path 26.3 to 52.4 ps early. This is the RC fitted to those nets by
# clock_wire_report.tcl (record Clock wire parasitics), which read the same
# paths 2.6 to 29.2 ps early.
set_wire_rc -clock -resistance 1.83611E-02 -capacitance 2.25161E-01
