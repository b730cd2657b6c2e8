# =============================================================================
# fixed_reference.sed    Port budgets on the bare clocks, with no reference
#                        register that the flat check can choose again
# =============================================================================

s/\[at_mean_arrival \([a-z]*\)\]/[list -clock \1]/
