# Modes func and shift, each with an SS and an FF scene, on parasitics extracted from the routed
# wires into spef; func keeps the flow's scene names ss and ff. The constraints are read after the
# extraction, so that the port budgets count from the routed clock arrivals.
proc load_mode_scenes {spef} {
  set_mode func
  set_mode shift
  define_scene shift_ss -mode shift -liberty [kit_liberty SS]
  define_scene shift_ff -mode shift -liberty [kit_liberty FF]
  extract_for_timing $spef
  set ::clock_tree_built 1
  read_sdc -mode func constraints/func.sdc
  read_sdc -mode shift constraints/shift.sdc
  return {ss ff shift_ss shift_ff}
}
