# Buffers added by timing-driven placement and repair have no supply connection until the
# flow's final report, so every placement step connects them itself.
global_connect
