# Release 1.2.1 is release 1.2's layout with one metal change. The base is
# release 1.2, rebuilt from its commit, and both levels keep its stages
# (flow/base.mk).
METAL_BASE_COMMIT := 02a9ce5dbddca616db5d24f0ff8e7d7a6a470b7a
