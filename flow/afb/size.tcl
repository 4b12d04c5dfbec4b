# ABC's buffers go before the floorplan, so that the starting utilization counts the logic and
# not the mapper's buffer trees. The outline (DIE_AREA, CORE_AREA) was sized at RTL freeze from
# this area at 54%.
remove_buffers
report_design_area
