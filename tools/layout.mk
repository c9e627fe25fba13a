# Options that only laypnr takes, for the layout steps after placement

# The tree builder spends skew on setup unless -max_skew bounds it, and the
# port budgets count from the registers' mean clock arrival.
CTS_TOOL_ARGS = -max_skew 30

LAYOUT_TOOL_VARS = CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)"
