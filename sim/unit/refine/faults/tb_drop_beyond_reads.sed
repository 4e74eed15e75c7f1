# bench: unit
# args: --only=lost,4000 --trouble-at=100000000
