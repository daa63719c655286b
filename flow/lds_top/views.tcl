# Timing views

# Keep the view SDC out of constraints/lds_top/*.sdc, which every flow stage
# of the top lists among its inputs
set abstract_sdc $constraints/views/abstract.sdc
