# The layout tool's option that balances the clock trees without the data
# paths, for a level whose settings turn tree_timing off
lappend tree_options -no_timing
