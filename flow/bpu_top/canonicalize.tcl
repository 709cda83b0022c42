# The hardened partition stays a black box, and keep_hierarchy needs a cost
# for it. It adds nothing to the top's own logic, so its cost is zero.
setattr -mod -set gate_cost_equivalent 0 =bpu_bank
