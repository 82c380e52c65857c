# Layout settings of stepping B0

# Setup margin of the repairs
# On B0's denser placement one window path lost 0.35 ns of setup between the
# tree's estimate and the extracted sign-off timing, so the repairs at
# placement, after the tree and at global route keep 0.4 ns in hand. A slew
# margin at the same steps added buffers to the crowded channels and left
# more pins over the limit after routing, so it is not set.
LATE_CHANGE_SETTINGS = SETUP_SLACK_MARGIN=0.4
