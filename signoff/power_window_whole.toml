# POWER WINDOW: THE WHOLE WORKLOAD
# No window: the power check reads the workload's run from its start to its end. Only for the
# whole-workload figure (make whole-power); sign-off reads the miss burst.
