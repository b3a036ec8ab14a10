# Layout procedures that the flow's scripts call by their own names
LAYOUT_HOOKS = tools/layout_hooks.tcl
export LAYOUT_HOOKS
