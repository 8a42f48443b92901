name,figure,value
iommu,bench_large_page_interval_cycles,5.3
iommu,bench_translation_interval_cycles,5.24
iommu,bench_walk_slots,12
iommu,cell_area_um2,11926.7
iommu,core_area_um2,36542.1
iommu,die_area_um2,38212.4
iommu,die_aspect,4
iommu,excepted_endpoints,875
iommu,exceptions,12
iommu,hold_slack_ns,0.009426
iommu,large_page_cycles_per_translation,63.6
iommu,max_delays_ns,1.176
iommu,period_ns,1.176
iommu,power_mw,55.6631
iommu,setup_slack_ns,0.014314
iommu,slot_cycles_per_translation,62.88
iommu,synth_cells,85763
iommu,timed_endpoints,52068
iommu,wire_length_um,1.12494e+06
