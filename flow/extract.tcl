# Routed parasitics for the ECO, from the sign-off command's own extraction of the routed database (its
# slack check, with the kit's maximum, minimum and nominal RC rules and the cuts' resistance), so that
# the ECO repairs the paths that sign-off times. Run r6's ECO extracted with the platform's nominal
# rules and read setup -0.314 ns where sign-off then read -0.913 ns.
# The check's verdict is not used here: the slack that matters is read again by eco.tcl and by the
# sign-off run on the final layout. A missing SPEF stops the stage.
source flow/config.tcl
set out [stage_dir eco]
# The ECO's passes hand their state from session to session (flow/eco.tcl); nothing of an earlier run
# of the stage is left for them to find.
file delete -force {*}[glob -nocomplain $out/state.tcl $out/pass* $out/antenna_round* $out/$design_name.odb]
set folder $out/signoff
catch {exec signoff run signoff/bsd.toml --only slack -D stage=route -j $threads --out $folder >@ stdout 2>@ stderr} message
puts "sign-off extraction: [lindex [split [string trim $message] \n] end]"
# Its files are named by the corner's Liberty, as ss_100C_1v60.spef.
foreach corner {ss ff tt} {
  set found [glob -nocomplain $folder/parasitics/${corner}_*.spef]
  if {[llength $found] != 1 || [file size [lindex $found 0]] == 0} { error "sign-off extraction left no single ${corner}_*.spef in $folder/parasitics" }
  puts "parasitics at $corner: [lindex $found 0]"
}
