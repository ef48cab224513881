# Approved cells for the repairs of this stage

# Bar the cells outside the approved list before any resizing
set_dont_use $::env(DONT_USE_CELLS)
