# The router's repairs otherwise also buffer nets against crosstalk, which no limit of ours asks for.
# At placement this added about 310 buffers and a third more global-route overflow, so the cures are
# left off. The setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0
