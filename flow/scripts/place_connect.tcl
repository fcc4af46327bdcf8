# SUPPLY CONNECTIONS
# Buffers added by placement and repair join the supply nets before the database is written.
global_connect
