name,figure,value
iommu,bench_large_page_interval_cycles,6.07
iommu,bench_translation_interval_cycles,5.24
iommu,bench_walk_slots,12
iommu,cell_area_um2,12264.4
iommu,core_area_um2,36542.1
iommu,die_area_um2,38212.4
iommu,die_aspect,4
iommu,excepted_endpoints,875
iommu,exceptions,12
iommu,hold_slack_ns,0.01089
iommu,large_page_cycles_per_translation,72.84
iommu,max_delays_ns,1.176
iommu,period_ns,1.176
iommu,power_mw,56.4017
iommu,setup_slack_ns,0.017732
iommu,slot_cycles_per_translation,62.88
iommu,synth_cells,85739
iommu,timed_endpoints,53318
iommu,wire_length_um,1.18898e+06
