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
