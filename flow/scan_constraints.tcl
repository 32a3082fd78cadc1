# The floorplan wrote the constraints before the scan stitch, so the exceptions that name the chains' pins and
# lock-up latches are read again in each later stage.
read_sdc $::env(FLOW_SDC)
