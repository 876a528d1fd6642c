set platform_dir $::env(FLOW_HOME)/platforms/asap7

# rvt first so that registers and clock buffers are rvt
set kit_flavours {R L SL}
proc kit_libraries {corner} {
  set files {}
  foreach flavour {RVT LVT SLVT} {
    lappend files \
      $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib \
      $::platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
      $::platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
      $::platform_dir/lib/NLDM/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
      $::platform_dir/lib/NLDM/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  }
  return $files
}

# synthesis and placement at the slow corner, hold at the fast one
set kit_liberty [kit_libraries SS]
set kit_corners {slow SS typical TT fast FF}

set kit_tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lef {}
foreach flavour $kit_flavours {
  lappend kit_cell_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# cells kept out of the netlist
# DFFHQx4 and DFFLQx4 have no scan twin, and the flow swaps only DFFHQN for SDFH. DFFASRHQNx1
# stays for the asynchronous resets of the top, which are not scanned.
# Registers stay rvt. Scan flops and latches come only from the scan swap or the RTL.
# The fractional drive strengths are barred for pin access, as the platform does.
set kit_dont_use {
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_SL
  DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL
  SDF* DHL* DLL*
  *x1p*_ASAP7* *xp*_ASAP7*
}

set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_R
set kit_row_height 0.27

# fill of each flavour, as each implant needs its own
set kit_fill_cells {}
foreach flavour $kit_flavours {
  lappend kit_fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set kit_layer_map $platform_dir/KLayout/asap7.lyt
set kit_gds {}
foreach flavour $kit_flavours {
  lappend kit_gds $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
set kit_extraction_rules $platform_dir/rcx_patterns.rules
