# The flow's repair after detailed placement reads no list of cells to avoid.
set_dont_use $::env(DONT_USE_CELLS)
