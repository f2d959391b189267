# steps of the layout tool's own, as procedures named layout_hook_* in the file that the Makefile
# names; a stage that calls a hook fails without that file
if {![info exists ::env(LAYOUT_HOOKS)] || ![file exists $::env(LAYOUT_HOOKS)]} {
  error "no layout hooks: LAYOUT_HOOKS must name the tool set's file of hook procedures"
}
source $::env(LAYOUT_HOOKS)
