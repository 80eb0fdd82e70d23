$!N
s/\.A([^)]*),\(\n *\.X(reg_ack));\)/.A(1'bz),\1/
P
D
