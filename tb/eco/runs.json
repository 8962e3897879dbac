[
  "+test=workload +case=uneven +verilator+rand+reset+2"
]
