# SUPPLY CONNECTIONS
# Buffers added by timing-driven placement and repair come without supply
# connections. The rules stored by the power grid step cover them.
global_connect
