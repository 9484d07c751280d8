# ============================================================================
# deodar_jtx_eco_func.sdc
# Top-level functional constraints added by the ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Serializer interface
# ----------------------------------------------------------------------------

# In func only txclk registers drive ser_data. Since the ECO each lane's tclk
# pin carries lclk, and the lane's view relates ser_data to tclk with no
# condition on test_mode, while the lane's txclk mux ignores tclk whenever
# test_mode is low. lclk and txclk are asynchronous.
set_false_path -from [get_clocks lclk] -to [get_ports {ser_data*}]
