# Layout tools

# Router for every flow stage and for the layout scripts that run in it
export OPENROAD_EXE = /usr/local/bin/laypnr

# Clock tree options
# The tree builder spends skew on data paths unless a bound is given, and on
# the top that skew, up to 280 ps between gated and free branches, cost more
# than 11,000 hold buffers. The bound is in the constraints' unit, ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25
