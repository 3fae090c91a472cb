# Clock tree settings for xdc

# Tree builder, for the local trees under the taps and gates
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Trunk from the block gate to the taps, and the branches of the ingress gate and the
# ungated registers (flow/clock_tree.tcl)
export TREE_BLOCK_GATE = ICGx5_ASAP7_75t_R
export TREE_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export TREE_TRUNK_BUFFER = BUFx12_ASAP7_75t_L
export TREE_BRANCH_BUFFER = BUFx4_ASAP7_75t_L
export TREE_TRUNK_LEVELS = 4
export TREE_TAP_SPAN = 40
export TREE_TAP_LOADS = 32
export TREE_REGISTER_LEVELS = 4
export TREE_REGISTER_STAGES = 2

# Port registers and hold, aimed at the routed result
export TREE_PORT_AIM = 25
export TREE_HOLD_MARGIN = 15
