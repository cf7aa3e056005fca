# Frozen cells that the kit-update ECO moved or removed
# Written by eco/frozen_except.py from the ECO's repair step (make eco-frozen-except); do not edit.

[frozen]
except = [
  'remap4278',
  'remap4293',
  'remap4295',
  'remap4297',
  'remap4298',
  'remap4332',
  'remap4333',
  'remap4377',
  'remap4399',
  'remap4440',
  'remap4449',
  'remap4500',
  'remap4556',
  'remap4567',
  'remap4604',
  'remap4611',
  'remap4627',
  'remap4658',
  'remap4660',
  'remap4665',
  'remap4691',
  'remap4755',
  'remap4758',
  'remap4759',
  'remap4774',
  'remap4776',
  'remap4778',
  'remap4788',
  'remap4795',
  'remap4831',
  'remap4848',
  'remap4853',
  'remap4872',
  'remap4942',
  'remap4943',
  'remap4951',
  'remap4978',
  'remap4981',
  'remap5014',
  'remap5022',
  'remap5084',
  'remap5087',
  'remap5092',
  'remap5098',
  'remap5108',
  'remap5109',
  'remap5133',
  'remap5150',
  'remap5189',
  'remap5192',
]
