# Detailed placement settings

# Worst paths listed in the placed timing report
set report_paths 10
