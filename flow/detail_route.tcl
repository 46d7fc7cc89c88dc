# fill goes in ahead of the router, so that its rails are routed around and not checked afterwards
filler_placement $::env(FILL_CELLS)
check_placement
