# The specification's first estimate, which every database of the design exceeds.
set planned_cells 30000
