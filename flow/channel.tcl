# Width of the top's vertical channel between the engine columns, in um
#
# The engine's pin plan keeps its south and north pins off the tracks under the top's M5 straps in
# front of a column-B copy, which stands one engine width and this channel east of column A
# (flow/engine/pins.tcl); the top's floorplan derives the width from the global router's grid and
# stops if it differs from this value (flow/top/floorplan.tcl).
set ::top_channel_width 11.760
