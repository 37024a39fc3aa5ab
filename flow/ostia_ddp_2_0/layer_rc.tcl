# Wire parasitics of the platform, cut resistances of the kit
# The platform's table gives every cut 2 Ohm, where the kit's technology LEF gives 20 Ohm to Via1 to Via4, 4 to
# TopVia1 and 2.2 to TopVia2, as sign-off's extraction takes them. A net that changed layer some sixty times on its
# way round the upright macros read 0.25 ns of slew in the flow and 0.71 ns in sign-off.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $via -resistance [expr { $ohms / 1000.0 }]
}
