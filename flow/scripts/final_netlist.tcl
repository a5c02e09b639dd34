# Final netlist for timing sessions on the routed layout
# The final database comes back flat from the ECO route's DEF, and read_spef
# can't find its nets whose flat names hold a '/' (54,000 of 65,000 drivers
# stayed unannotated), so timing sessions link the final netlist instead.
proc read_final_netlist {build} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128} {
    read_lef $platform/lef/$lef.lef
  }
  read_verilog $build/final/teulon_urpf.v
  link_design teulon_urpf
}
