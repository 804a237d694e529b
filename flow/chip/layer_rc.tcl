# LAYER PARASITICS OF THE ESTIMATES
# The platform's setRC.tcl, a fit to other designs, gives Metal5 half the capacitance that the kit's extraction
# gives it (0.086 against 0.182 fF/um), Metal2 to Metal4 three to six times its resistance, the cuts a tenth of
# theirs, and TopMetal1 nothing of its own. Long nets in the chip's top column run on Metal4 to TopMetal1, so its
# repair at global routing read them up to 40% light, and the routed chip missed setup by 1.16 ns where global
# routing had estimated +0.10 ns. These values are the fit of scripts/fit_layer_rc.py to the kit's extraction of
# the routed chip of chip sign-off 4 (11,844 nets, 2.2 m of wire; 6.6 fF rms residual), in kOhm and pF per um and
# kOhm per cut. Sign-off times the slow corner with 12% more capacitance than the rules' nominal and the fast corner
# with 12% less, so each corner loaded in the session gets its own scaled copy. Metal1 and the
# wire values of placement estimates (set_wire_rc) stay the platform's.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set layer_rc {
  Metal2    4.3693e-04 1.3202e-04
  Metal3    4.4125e-04 1.7952e-04
  Metal4    4.3885e-04 1.7784e-04
  Metal5    4.3851e-04 1.8181e-04
  TopMetal1 1.0455e-05 1.3926e-04
}
set cut_rc { Via1 2.0080e-02 Via2 2.0077e-02 Via3 2.0099e-02 Via4 2.0146e-02 TopVia1 3.9985e-03 }

# A session with one unnamed corner takes its corner from CHIP_CORNER, as the chip's reports give it.
foreach scene [sta::scenes] {
  set name $scene
  if { ![string match *slow* $name] && ![string match *fast* $name] && [info exists ::env(CHIP_CORNER)] } {
    set name $::env(CHIP_CORNER)
  }
  set scale [expr { [string match *slow* $name] ? 1.12 : [string match *fast* $name] ? 0.88 : 1.0 }]
  foreach {layer r c} $layer_rc {
    set_layer_rc -layer $layer -resistance $r -capacitance [expr { $c * $scale }] -corner $scene
  }
  foreach {cut r} $cut_rc {
    set_layer_rc -via $cut -resistance $r -corner $scene
  }
}
