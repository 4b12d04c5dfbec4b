# ABC's buffers go before the outline is sized from CORE_UTILIZATION, so that the
# starting utilization counts the logic and not the mapper's buffer trees.
remove_buffers
report_design_area
