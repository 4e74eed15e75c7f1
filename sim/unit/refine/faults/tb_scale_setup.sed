# bench: unit
# args: --only=scale --large-scale=1.0
