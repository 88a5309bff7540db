# At-speed MBIST mode. March C- runs from the TAP in operation, through the port arbiter at
# 1.25 GHz, so the functional constraints apply unchanged.

source constraints/func.sdc
