# ============================================================================
# setup.tcl
# Yalu-SEG block settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design(name)        yalu_seg
set design(package)     rtl/yalu_pkg.sv
set design(sources)     rtl/*.sv
set design(clock_gate)  sg13g2_slgcp_1
set design(macros) {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}
set design(memories) {
    u_tmap u_lbl0 u_lbl1 u_attr0 u_attr1 u_attr2 u_attr3 u_fifo0 u_fifo1
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
set timing(sdc,func)        constraints/yalu_seg_func.sdc
set timing(sdc,shift)       constraints/yalu_seg_shift.sdc
set timing(mode)            func
set timing(scan_ports_free) 1
set timing(corners)         {slow fast}
set timing(setup_corner)    slow
set timing(report_corner)   typical
set timing(paths)           20

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# ABC maps for the core clock, taken from the func SDC
set synth(clock)           clk
set synth(driver)          sg13g2_buf_4
set synth(abc_load_ff)     6.0
set synth(cell_ceiling)    67500

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set floorplan(utilization) 0.52
set floorplan(aspect)      1.6

# Core outline fixed at RTL freeze: 0.661 mm2 of cells and 0.796 mm2 of
# macros at 52% and 1.6:1, snapped to sites and rows
set floorplan(core_size)   {2117.76 1326.78}
set floorplan(site)        CoreSite
set floorplan(macro_halo)  40.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place(margin)          0.45
set place(port_buffer)     sg13g2_buf_4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan(enable)           scan_en
set scan(input)            scan_in
set scan(output)           scan_out
set scan(chains,clk)       {0 1 2 3 4 5 6}
set scan(chains,pclk)      {7}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts(margin)            0.25
set cts(cluster_size)      8
set cts(cluster_diameter)  50.0
set cts(buffer_distance)   200.0
set cts(gate_span)         500.0
set cts(gate_gap)          150.0
set cts(clock_reach)       200.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Signals may use Metal1 to TopMetal1, and the router starts on Metal2
# because Metal1 holds the rails and every cell pin.
set route(signal_layers)   Metal2-TopMetal1
set route(clock_layers)    Metal2-TopMetal1
set route(top_layer)       TopMetal1
set route(margin)          0.0
set route(grt_margin)      0.10
set route(grt_reach)       0.10
