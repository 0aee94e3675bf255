# Before the placement repair: a fanout limit for this session's repair only

# Neither the Liberty nor the constraints limit fanout. In run 018 timing-driven
# placement left one crossbar net with 150 loads on a BUFx10, and its extracted
# slew came out over the limit at every corner. The repair now splits the nets of
# more than 100 loads (three in run 018, of 150, 110 and 105). The limit stays in
# this session, so the constraints that sign-off reads are unchanged.
set_max_fanout 100 [current_design]
