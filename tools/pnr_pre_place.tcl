# Timing-driven placement and setup repair give the slack beyond their target back for area. In one
# run of the final revision this took 0.2 points off the placed rows, with the worst setup slack at
# placement still 53 ps. The setting is kept in the database, so the later repairs give slack back too.
set_opt_config -spend_slack 1
