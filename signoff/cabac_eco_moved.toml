# Frozen cells that the kit-update ECO moved or removed
# Written by eco/frozen_except.py from the ECO's repair step (make eco-frozen-except); do not edit.

[frozen]
except = [
  'remap4240',
  'remap4257',
  'remap4259',
  'remap4304',
  'remap4348',
  'remap4354',
  'remap4367',
  'remap4410',
  'remap4418',
  'remap4435',
  'remap4465',
  'remap4470',
  'remap4475',
  'remap4518',
  'remap4524',
  'remap4528',
  'remap4549',
  'remap4554',
  'remap4555',
  'remap4569',
  'remap4576',
  'remap4578',
  'remap4590',
  'remap4625',
  'remap4648',
  'remap4674',
  'remap4713',
  'remap4725',
  'remap4726',
  'remap4727',
  'remap4728',
  'remap4747',
  'remap4772',
  'remap4810',
  'remap4894',
  'remap4895',
  'remap4900',
  'remap4901',
  'remap4990',
  'remap5031',
  'remap5036',
  'remap5083',
  'remap5097',
  'remap5101',
  'remap5103',
  'remap5116',
  'remap5136',
  'remap5143',
  'remap5195',
]
