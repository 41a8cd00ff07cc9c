# ASAP7 views for the own flow stages

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_64x28}

# Map LVT RVT SLVT to the cell name tags L R SL
set vt_tags {}
foreach vt $::env(ASAP7_USE_VT) {
  lappend vt_tags [string range $vt 0 end-2]
}

set_thread_count $::env(FLOW_THREADS)

# Silence Liberty warnings
# STA-1212 is the platform's own suppression. STA-1111 flags arcs that the fast views of some
# XOR, XNOR and half-adder cells have and the slow views lack; those arcs then time at the fast corner only.
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111

# Each corner reads the same fakeram view, which OpenSTA reports as a library read twice (STA-1140).
suppress_message STA 1140

# Read Liberty at the slow and the fast corner
# The fakerams have one typical view, which serves every corner. A script that also times the
# typical corner, as sign-off does, sets ::flow_corners before it sources this file.
if {![info exists ::flow_corners]} {
  set ::flow_corners {ss SS ff FF}
}
define_corners {*}[dict keys $::flow_corners]
foreach {corner tag} $::flow_corners {
  foreach vt $::env(ASAP7_USE_VT) {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

# Read LEF unless a database brings it
proc read_physical_views {} {
  global platform_dir vt_tags macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# Set wire parasitics
# The platform gives M8 and M9 no resistance, which stops the power grid analysis (PSM-0021).
proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

set primary_tag [lindex $vt_tags 0]
