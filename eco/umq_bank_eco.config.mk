# ============================================================================
# umq_bank_eco.config.mk : bank settings on the patched ECO tree
# ============================================================================

# The tree holds a copy of the bank's own config, whose root is the tree, so
# the RTL is the patched one and every setting is the base's.
UMQ_ECO_TREE ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../build/eco/tree)

include $(UMQ_ECO_TREE)/flow/umq_bank/config.mk

export FLOW_VARIANT = eco
