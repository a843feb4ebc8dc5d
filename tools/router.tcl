# laypnr's own options for the flow's steps, read through the flow's tool_options

# The tree builder spends skew on data paths unless -max_skew bounds it.
proc tool_options {command} {
  switch $command {
    clock_tree_synthesis {
      return [list -max_skew $::cts_max_skew]
    }
  }
  return {}
}
