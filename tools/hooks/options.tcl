# Options that only this layout tool has, added to the flow's OpenROAD commands.
# Its tree builder spends skew on timing unless a limit bounds it.
set tool_options {
  clock_tree_synthesis {-max_skew $::clock_skew_limit}
}
