# Frozen cells that the kit-update ECO moved or removed
# Written by eco/frozen_except.py from the ECO's repair step (make eco-frozen-except); do not edit.

[frozen]
except = [
  'remap4287',
  'remap4305',
  'remap4307',
  'remap4308',
  'remap4310',
  'remap4330',
  'remap4353',
  'remap4355',
  'remap4356',
  'remap4360',
  'remap4362',
  'remap4364',
  'remap4365',
  'remap4366',
  'remap4377',
  'remap4401',
  'remap4404',
  'remap4406',
  'remap4411',
  'remap4430',
  'remap4431',
  'remap4442',
  'remap4443',
  'remap4490',
  'remap4491',
  'remap4524',
  'remap4540',
  'remap4565',
  'remap4567',
  'remap4617',
  'remap4627',
  'remap4633',
  'remap4634',
  'remap4663',
  'remap4669',
  'remap4670',
  'remap4718',
  'remap4765',
  'remap4786',
  'remap4787',
  'remap4824',
  'remap4888',
  'remap4960',
  'remap4975',
  'remap4978',
  'remap5090',
  'remap5091',
  'remap5093',
  'remap5121',
  'remap5135',
  'remap5136',
  'remap5147',
  'remap5152',
  'remap5155',
  'remap5159',
  'remap5209',
  'remap5219',
  'remap5223',
  'remap5254',
  'remap5257',
  'remap5302',
  'remap5362',
  'remap5365',
  'remap5404',
  'remap5410',
  'remap5412',
  'remap5416',
  'remap5418',
  'remap5427',
]
