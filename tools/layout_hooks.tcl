# TRIALS
# Edits between trial_begin and trial_undo are taken back, wires and parasitics too
proc trial_begin {} {
  begin_trial
}

proc trial_keep {} {
  end_trial -keep
}

proc trial_undo {} {
  end_trial -undo
}

# HOLD REPAIR
# Hold buffers only where an end misses the margin; ends that meet it keep nothing in hand
proc repair_hold_missed_only {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
