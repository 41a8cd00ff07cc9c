# radar_detector synthesis hook

# Keep the local reset registers apart
# Every module registers its reset once, so that each register group has a nearby driver.
# The registers share their input, and Yosys would otherwise merge them back into one.
setattr -set keep 1 w:*reset_local_q* %ci1 t:$*dff* %i
